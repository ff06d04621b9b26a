# Partition models against flat timing

set platform_dir $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]
set revision $::env(REVISION)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
puts "model_check: $corner, $revision revision"

set instances {u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_rebalancer rebalancer}

# Read the cells and SRAMs of one corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Time the linked engine with its own constraints on built trees
proc constrain_engine {} {
  set ::clock_tree_built 1
  read_sdc constraints/engine.sdc
  set_propagated_clock [all_clocks]
}

# Give a time, or an empty string where the timer has none
proc timed {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

# List the leaf pins and ports on a partition pin's net outside every
# partition, as drivers and loads
proc engine_side {pin} {
  global instances
  set drivers {}
  set loads {}
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name [get_property $other instance]] in [dict keys $instances]} {
      continue
    }
    if {[get_property $other direction] eq "output"} {
      lappend drivers $other
    } else {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  return [list $drivers $loads]
}

# Find the required time at the engine's driver, given by name, on the worst
# path from clk through a pin
proc driver_required {pin driver delay} {
  set paths [find_timing_paths -from [get_clocks clk] -through $pin -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $driver} {
      return [list [get_property $point required] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  error "model_check: the worst path through [get_full_name $pin] misses its driver $driver"
}

# Measure every boundary pin of every partition copy against the arrival at
# the engine's last clock buffer ahead of the copy's clk pin. That buffer is a
# leaf pin in both views, where the timer has no node at a hierarchical pin.
proc measure {view} {
  global instances rows clocks out_dir corner
  set period [get_property [get_clocks clk] period]
  set table {}
  dict for {instance partition} $instances {
    lassign [engine_side [get_pins $instance/clk]] clock_drivers
    if {[llength $clock_drivers] != 1} {
      error "model_check: $instance/clk has [llength $clock_drivers] drivers in the engine"
    }
    set clock_driver [lindex $clock_drivers 0]
    set late [timed [get_property $clock_driver arrival_max_rise]]
    set early [timed [get_property $clock_driver arrival_min_rise]]
    if {$late eq "" || $early eq ""} {
      error "model_check: no clock arrives at [get_full_name $clock_driver]"
    }
    dict set clocks $instance driver [get_full_name $clock_driver]
    dict set clocks $instance $view [list $late $early]

    set pins [lmap pin [get_pins -of_objects [get_cells $instance]] {list [get_full_name $pin] $pin}]
    set count 0
    foreach entry [lsort -dictionary -index 0 $pins] {
      lassign $entry name pin
      if {$name eq "$instance/clk"} {
        continue
      }
      incr count
      lassign [engine_side $pin] drivers loads

      # Time an input at the engine's driver
      if {[get_property $pin direction] eq "input"} {
        if {[llength $drivers] != 1} {
          lappend table [list $partition $name setup - open -] [list $partition $name hold - open -]
          continue
        }
        set driver [get_full_name [lindex $drivers 0]]
        foreach {class delay} {setup max hold min} {
          set found [driver_required $pin $driver $delay]
          if {$found eq ""} {
            lappend table [list $partition $name $class - $driver -]
            continue
          }
          lassign $found required startpoint endpoint
          set value [expr {$class eq "setup" ? $period + $early - $required : $required - $late}]
          lappend table [list $partition $name $class [format %.2f $value] $driver $startpoint>$endpoint]
        }
        continue
      }

      # Time an output at the engine's loads
      foreach {class side reference} [list clk-to-out-max max $late clk-to-out-min min $early] {
        set worst ""
        set worst_load [expr {[llength $loads] ? "untimed" : "open"}]
        foreach load $loads {
          set arrival [timed [get_property $load arrival_$side]]
          if {$arrival ne "" && ($worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst))} {
            set worst $arrival
            set worst_load [get_full_name $load]
          }
        }
        set value -
        if {$worst ne ""} {
          set value [format %.2f [expr {$worst - $reference}]]
        }
        lappend table [list $partition $name $class $value $worst_load -]
      }
    }
    puts "model_check: $view view, $instance, $count pins"
  }
  set rows($view) $table

  # Write the view's own table
  set file [open $out_dir/${view}_$corner.txt w]
  puts $file "# partition pin class value_ps engine_pin path"
  dict for {instance arrivals} $clocks {
    lassign [dict get $arrivals $view] late early
    puts $file [format "# clock %s %s late %.2f early %.2f" $instance [dict get $arrivals driver] $late $early]
  }
  foreach row $table {
    puts $file [join $row " "]
  }
  close $file
}

# Link the engine over the partitions' models first, because once their
# netlists are read the modules take the place of the Liberty cells
foreach level {slice rebalancer} {
  read_liberty build/$level/$revision/handoff/wcmp_${level}_$corner.lib
}
set engine_dir build/engine/$revision
if {[info exists ::env(ENGINE_DIR)]} {
  set engine_dir $::env(ENGINE_DIR)
}
puts "model_check: engine from $engine_dir"
read_verilog $engine_dir/6_eco.v
link_design wcmp_engine
read_spef $engine_dir/6_eco.spef
constrain_engine
measure model

# Link the engine again over the partitions' own routed netlists
foreach level {slice rebalancer} {
  read_verilog build/$level/$revision/6_eco.v
}
read_verilog $engine_dir/6_eco.v
link_design wcmp_engine
read_spef $engine_dir/6_eco.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance build/slice/$revision/6_eco.spef
}
read_spef -path u_rebalancer build/rebalancer/$revision/6_eco.spef
constrain_engine
measure flat

# Join the views pin by pin
set model_values {}
foreach row $rows(model) {
  dict set model_values [lrange $row 1 2] [lindex $row 3]
}
set table [open $out_dir/model_check_$corner.txt w]
puts $table "# partition pin class flat_ps model_ps difference_ps"
dict for {instance arrivals} $clocks {
  lassign [dict get $arrivals flat] flat_late flat_early
  lassign [dict get $arrivals model] model_late model_early
  puts $table [format "# clock %s %s late %.2f %.2f early %.2f %.2f" $instance [dict get $arrivals driver] \
    $flat_late $model_late $flat_early $model_early]
}
foreach row $rows(flat) {
  lassign $row partition name class flat
  if {![dict exists $model_values [list $name $class]]} {
    error "model_check: $name has no $class row in the model view"
  }
  set model [dict get $model_values [list $name $class]]
  set difference -
  if {$flat ne "-" && $model ne "-"} {
    set difference [format %+.2f [expr {$flat - $model}]]
  }
  puts $table "$partition $name $class $flat $model $difference"
  dict unset model_values [list $name $class]
}
close $table
if {[dict size $model_values]} {
  error "model_check: the model view has pins that the flat view lacks: [dict keys $model_values]"
}
puts "model_check: wrote $out_dir/model_check_$corner.txt"
