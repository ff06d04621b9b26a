# Floorplan stage

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the netlist
read_abstracts
read_timing_views ss
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Make the outline and rows
lassign $core_margins margin_west margin_south margin_east margin_north
set core_llx $margin_west
set core_lly $margin_south
set core_urx [expr {$die_width - $margin_east}]
set core_ury [expr {$die_height - $margin_north}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins, or take the base revision's places
set frozen_file $out_dir/2_floorplan_frozen.tcl
if {$revision eq "base"} {
  source [file join $flow_dir floorplan_$level.tcl]
} else {
  set base_file [file join [file dirname $out_dir] base 2_floorplan_frozen.tcl]
  puts "floorplan: macros and pins from $base_file"
  source $base_file
}

# Write the places for later revisions
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set frozen [open $frozen_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $frozen [format "place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact" \
      [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $frozen [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
        [$term getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
        [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}]]
    }
  }
}
close $frozen

# Block placement and M1 to M4 over the monitor keep-out
if {[info exists keepout]} {
  set box [lmap value $keepout {expr {round($value * $units)}}]
  lassign $box keepout_llx keepout_lly keepout_urx keepout_ury
  odb::dbBlockage_create $block {*}$box
  foreach number {1 2 3 4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$number] {*}$box
  }

  # Cut the rows whose rails would touch the blockage, since pdngen trims such rails
  set clearance [expr {round(0.018 * $units)}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] + $clearance <= $keepout_lly || [$bounds yMin] - $clearance >= $keepout_ury} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set west_sites [expr {($keepout_llx - $row_x) / $site_width}]
    set east_x [expr {$row_x + (($keepout_urx - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$bounds xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
  puts "floorplan: keep-out $keepout um blocks placement, rows and M1 to M4"
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Check every port has a place
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port: [$term getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no place on the outline"
}

# Insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Build the power grid
source [file join $flow_dir $power_grid]
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Keep signal and clock wires off the monitor's access window from M5 to the
# top routing layer. The obstructions come after pdngen, so the straps that
# cross the window stay.
if {[info exists window]} {
  lassign $window window_llx window_lly window_urx window_ury
  if {![info exists keepout] || $window_llx < [lindex $keepout 0] || $window_lly < [lindex $keepout 1] ||
      $window_urx > [lindex $keepout 2] || $window_ury > [lindex $keepout 3]} {
    error "the window $window um is not inside the monitor keep-out"
  }
  set box [lmap value $window {expr {round($value * $units)}}]
  set top_level [[[ord::get_db_tech] findLayer $routing_top_layer] getRoutingLevel]
  set window_layers {}
  for {set number 5} {$number <= $top_level} {incr number} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$number] {*}$box
    lappend window_layers M$number
  }
  puts "floorplan: window $window um free of signals on [join $window_layers {, }]"
}

# Swap registers for scan flops
source [file join $flow_dir scan_replace.tcl]

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
report_design_area
