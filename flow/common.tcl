# Shared stage setup

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
file mkdir $out_dir

# The flow leaves scan_en free, so that it gets a buffer tree and shift paths
# get hold repair, where sign-off holds it by case analysis in each mode
set flow_sdc_drop {^\s*set_case_analysis .*scan_en}

# Repair cells, with every flop kept in LVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock tree, in LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 45
set macro_clock_pins {}
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Repair margins in ps. Hold keeps 10 ps because a partition's hold reads a
# few ps worse in flat timing than alone.
set setup_margin 0
set hold_margin 10

# Setup slack that the routed ECO stage keeps in hand, since the new cells'
# wires are estimated there and come out a few ps slower once routed
set eco_setup_margin 5

# Fill of every flavour, so each filler matches its neighbours' implant
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Load level settings
source [file join $flow_dir $level.tcl]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Repair hold, through the tool's hook where it chooses its ends its own way
proc repair_hold {args} {
  if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)/hold_repair.tcl]} {
    set hold_repair_options $args
    source $::env(TOOL_HOOKS)/hold_repair.tcl
  } else {
    repair_timing -hold {*}$args
  }
}

# Leave the hold of the level's listed pins to later stages, or give it back
# before the stage reports. The pins of hold_on_extraction get hold repair on
# the routed extraction only, those of hold_off_global_routes after the tree
# and on the extraction, but not on global routes.
proc defer_hold {deferred stage} {
  global hold_on_extraction hold_off_global_routes
  set patterns {}
  if {[info exists hold_on_extraction]} {
    lappend patterns {*}$hold_on_extraction
  }
  if {$stage eq "route" && [info exists hold_off_global_routes]} {
    lappend patterns {*}$hold_off_global_routes
  }
  if {[llength $patterns] == 0} {
    return
  }
  set pins [get_pins $patterns]
  if {$deferred} {
    set_false_path -hold -to $pins
    puts "hold: [llength $pins] pins left to a later stage"
  } else {
    unset_path_exceptions -hold -to $pins
  }
}

# Read technology, cell and macro abstracts
proc read_abstracts {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach stem [partition_views] {
    read_lef $stem.lef
  }
}

# List the view stems of the hardened partitions that the level holds
proc partition_views {} {
  set stems {}
  foreach variable {SLICE_VIEWS REB_VIEWS} {
    if {[info exists ::env($variable)]} {
      lappend stems $::env($variable)
    }
  }
  return $stems
}

# Read the timing views of one corner, or of several as separate corners
proc read_timing_views {corners} {
  global platform_dir macro_masters
  set corners [lmap corner $corners {string toupper $corner}]
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach tag $corners {
    set option [expr {$several ? [list -corner $tag] : {}}]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach flavor {LVT RVT SLVT} {
        # Take the oldest release where the kit ships two, as synthesis does
        set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*]] 0]
        read_liberty {*}$option $file
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$option $platform_dir/lib/NLDM/$master.lib
    }
    foreach stem [partition_views] {
      read_liberty {*}$option ${stem}_$tag.lib
    }
  }
}

# Read the constraints, leaving out lines that match a pattern
proc read_constraints {path {drop_pattern {}} {tag views}} {
  global out_dir
  if {$drop_pattern eq ""} {
    read_sdc $path
    return
  }
  set source [open $path]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text \n] {
    if {![regexp $drop_pattern $line]} {
      lappend kept $line
    }
  }
  set copy [file join $out_dir [file rootname [file tail $path]]_$tag.sdc]
  set sink [open $copy w]
  puts $sink [join $kept \n]
  close $sink
  read_sdc $copy
}

# Give a master's width and height in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Order ports by name and bus bit
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports along one edge in the given order
proc place_pin_row {ports edge layers start end} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from $start to $end um, [format %.3f $step] um apart"
}

# Write a stage's slack by corner, its limit checks and its constraint gaps
proc report_stage_timing {stage} {
  global out_dir
  set report_dir $out_dir/reports
  file mkdir $report_dir
  set summary [open $report_dir/${stage}_summary.rpt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $summary [format "setup_wns_%s %.1f" $scene [expr {min(0.0, [worst_slack -max -scene $scene])}]]
    puts $summary [format "setup_tns_%s %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "setup_worst_%s %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "hold_worst_%s %.1f" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "hold_tns_%s %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  close $summary
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/${stage}_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_limits.rpt
  check_setup -verbose > $report_dir/${stage}_constraints.rpt
  report_clock_skew > $report_dir/${stage}_skew.rpt
  puts "timing: [string trim [exec cat $report_dir/${stage}_summary.rpt]]"
}

# Round a macro origin onto the M4 track grid, where the SRAM pins lie
set macro_pin_pitch 0.048
proc snap_to_pin_grid {value direction} {
  global macro_pin_pitch
  set steps [expr {$value / $macro_pin_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $macro_pin_pitch}]]
}
