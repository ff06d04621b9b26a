# Placement stage

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_timing_views ss
read_db $::env(IN_DB)
read_constraints $::env(SDC) $flow_sdc_drop flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $out_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]

# Place globally for timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source [file join $flow_dir scan_stitch.tcl]

# Place the spare cells, after stitching so that no chain takes their flops
source [file join $flow_dir spares.tcl]

# Buffer the ports, so a partition's pins load its parent alike in every revision
if {$port_buffers} {
  buffer_ports
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

# Report placed timing with ideal clocks
estimate_parasitics -placement
report_wns -digits 1 > $report_dir/place_wns.rpt
report_tns -digits 1 >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
puts "timing: [exec cat $report_dir/place_wns.rpt]"

# Sum failing endpoints by RTL unit
proc rtl_unit {pin_name} {
  set cell [lindex [split $pin_name /] 0]
  set scopes [lsearch -all -inline -glob [split $cell .] u_*]
  if {$scopes eq ""} {
    return (top)
  }
  return [join [lrange $scopes 0 1] .]
}
set failing [find_timing_paths -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach path $failing {
  set key "[rtl_unit [get_full_name [get_property $path startpoint]]] -> [rtl_unit [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $key [list 1 $slack]
  }
}
set report [open $report_dir/place_units.rpt w]
puts $report [format "%-60s %9s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $units {list $key $value}]] {
  lassign $entry key value
  puts $report [format "%-60s %9d %10.1f" $key {*}$value]
}
close $report
puts "timing: [llength $failing] failing endpoints in [dict size $units] unit pairs"

# Report utilization as the floorplan counts it
set units_per_micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units_per_micron / $units_per_micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units_per_micron / $units_per_micron}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + double([$box dx]) * [$box dy] / $units_per_micron / $units_per_micron}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $blocked)}]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_area - $blocked)}]
set report [open $report_dir/place_area.rpt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nspare_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nkeepout_um2 %.1f\nutilization_pct %.2f\nutilization_without_spares_pct %.2f" \
  $cells $cell_area $spare_area $macro_area $core_area $blocked $utilization $without_spares]
close $report
puts "area: [exec cat $report_dir/place_area.rpt]"

# Estimate routing overflow
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $report_dir/place_congestion.rpt
