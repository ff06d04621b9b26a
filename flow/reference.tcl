# Engine port budget reference

# The engine's port budgets count from the mean clock arrival at its own
# registers, which is what its sign-off sees with the partitions as models.
# Linked flat over the partitions' netlists, the timer would take their
# registers into the mean too, so this takes them out again. The partitions'
# clocks are balanced against the same registers (flow/balance.tcl).
proc top_register_arrivals {clock} {
  set_propagated_clock [all_clocks]
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [file dirname $name]
    if {[string first / $instance] >= 0} {
      continue
    }
    if {[regexp {^ICG} [get_property [get_cells $instance] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals $name [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc mean_top_arrival {clock} {
  set arrivals [top_register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    error "reference: no register of the engine's own on $clock"
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Count from the engine's own register nearest that mean
proc at_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set arrivals [top_register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    error "reference: no register of the engine's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  set gap 1e9
  foreach name [lsort [dict keys $arrivals]] {
    set distance [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$distance < $gap} {
      set nearest $name
      set gap $distance
    }
  }
  set ::engine_reference($clock) [list $mean $nearest]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}
