# Hold cell census

set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set revision $::env(REVISION)
set mode $::env(SIGNOFF_MODE)
set build_dir $::env(BUILD_DIR)
set corner FF
if {[info exists ::env(CORNER)]} {
  set corner [string toupper $::env(CORNER)]
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
puts "hold_cells: $level $revision in $mode timing at $corner from $build_dir"

# Read the routed database
foreach file {6_eco.odb 6_eco.spef} {
  if {![file exists $build_dir/$file]} {
    error "hold_cells: no $build_dir/$file"
  }
}
read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the corner's cells, SRAMs and partition models
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set partition_masters {}
if {[info exists ::env(PARTITION_LIBERTY)]} {
  foreach file $::env(PARTITION_LIBERTY) {
    read_liberty $file
    lappend partition_masters [regsub "_$corner\$" [file rootname [file tail $file]] {}]
  }
}

# Time with the level's constraints on built trees and routed wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_eco.spef

# Name the kind of endpoint that an input pin is, or none for a cell that passes data on
proc endpoint_class {master pin} {
  global partition_masters
  set name [$master getName]
  if {$name in $partition_masters} {
    return partition
  }
  if {[$master isBlock]} {
    return SRAM
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return [expr {$pin in {D SI SE} ? $pin : "other"}]
  }
  if {[regexp {^ICG} $name]} {
    return ICG
  }
  return ""
}

# Tell hold cells by name, or by a delay cell master that setup repair did not place
proc is_hold_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^hold[0-9]+$} $name] || ([regexp {^HB[1-4]xp67_} $master] && ![regexp {^rebuffer} $name])}]
}

# Give a cell's area in square microns
proc area {inst} {
  global units
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Follow a hold cell's output through the cells that pass data on, to the endpoints it reaches
proc trace_endpoints {start} {
  set endpoints [dict create]
  set through_logic 0
  set seen [dict create [$start getName] 1]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
        continue
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          dict set endpoints [$port getName] port
        }
      }
      foreach input [$net getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set load [$input getInst]
        set master [$load getMaster]
        set pin [[$input getMTerm] getName]
        set class [endpoint_class $master $pin]
        if {$class ne ""} {
          dict set endpoints [$load getName]/$pin $class
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            set through_logic 1
          }
          lappend pending $load
        }
      }
    }
  }
  return [list $endpoints $through_logic]
}

# Count the level's cells and hold cells, and trace each hold cell. Fill,
# decap, tap cells and the partitions stay out of the level's own count.
set census [open $out_dir/${level}_$mode.cells w]
puts $census "level $level revision $revision mode $mode corner $corner"
puts $census "partitions $partition_masters"
set cell_count 0
set cell_area 0.0
set class_endpoints [dict create]
set endpoint_cells [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE_SPACER* $type] || $type eq "CORE_WELLTAP" || [[$inst getMaster] getName] in $partition_masters} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area $inst]}]
  if {![is_hold_cell $inst]} {
    continue
  }
  lassign [trace_endpoints $inst] endpoints through_logic
  set classes [lsort -unique [dict values $endpoints]]
  puts $census [format "hold %s %s %.5f %d %s" [$inst getName] [[$inst getMaster] getName] [area $inst] \
    $through_logic [expr {[llength $classes] ? [join $classes +] : "none"}]]
  dict for {endpoint class} $endpoints {
    dict set class_endpoints $class $endpoint 1
    dict lappend endpoint_cells $endpoint [$inst getName]
  }
}
puts $census [format "cells %d %.5f" $cell_count $cell_area]
dict for {class endpoints} $class_endpoints {
  foreach endpoint [lsort [dict keys $endpoints]] {
    puts $census "endpoint $class $endpoint"
  }
}
close $census
puts "hold_cells: $cell_count cells, [dict size $class_endpoints] endpoint classes reached"

# Scan inputs are timed in shift mode, every other endpoint in functional mode
set timed_classes {}
foreach class [dict keys $class_endpoints] {
  if {($class eq "SI") == ($mode eq "shift")} {
    lappend timed_classes $class
  }
}

# Find the worst hold path through the hold cells at each endpoint they serve
set ends {}
foreach class $timed_classes {
  foreach endpoint [lsort [dict keys [dict get $class_endpoints $class]]] {
    set pin [expr {$class eq "port" ? [get_ports $endpoint] : [get_pins $endpoint]}]
    set through {}
    foreach cell [dict get $endpoint_cells $endpoint] {
      lappend through {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    }
    set path [lindex [find_timing_paths -path_delay min -through $through -to $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend ends [list $class $endpoint "" "" ""]
    } else {
      lappend ends [list $class $endpoint [get_property $path startpoint] $through [get_property $path endpoint]]
    }
  }
}

# Report each path as timed, then again without derates for its nominal skew
proc report_paths {ends file} {
  set sink [open $file w]
  foreach end $ends {
    lassign $end class endpoint from through to
    puts $sink "hold_cells path $class $endpoint"
    if {$from eq ""} {
      puts $sink "hold_cells no check"
      continue
    }
    with_output_to_variable text {
      report_checks -path_delay min -from $from -through $through -to $to -format full_clock_expanded \
        -fields input_pin -digits 3
    }
    puts $sink $text
  }
  close $sink
}
report_paths $ends $out_dir/${level}_${mode}_paths.rpt
unset_timing_derate
report_paths $ends $out_dir/${level}_${mode}_nominal.rpt
puts "hold_cells: [llength $ends] endpoints timed in $out_dir/${level}_${mode}_paths.rpt"
