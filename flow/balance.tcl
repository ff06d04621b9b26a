# Partition clock balance

# Read a partition's mean register latency behind its clock pin at the pin's
# slew, one file a corner
proc partition_latency {stem corner slew} {
  set source [open ${stem}_$corner.latency]
  set points {}
  foreach line [split [read $source] \n] {
    if {[regexp {^clk (\S+) (\S+)$} $line -> point latency]} {
      lappend points [list $point $latency]
    }
  }
  close $source
  if {[llength $points] < 2} {
    error "balance: no clk latency table in ${stem}_$corner.latency"
  }
  set points [lsort -real -index 0 $points]
  foreach lower [lrange $points 0 end-1] upper [lrange $points 1 end] {
    lassign $lower slew_low latency_low
    lassign $upper slew_high latency_high
    if {$slew <= $slew_high || $upper eq [lindex $points end]} {
      return [expr {$latency_low + ($slew - $slew_low) * ($latency_high - $latency_low) / ($slew_high - $slew_low)}]
    }
  }
}

# Give the slew at a clock pin, the late one at SS and the early one at FF
proc clock_pin_slew {pin corner} {
  return [get_property $pin [expr {$corner eq "SS" ? "slew_max_rise" : "slew_min_rise"}]]
}

# Give the clock arrival at a pin, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Measure each partition's registers against the top's, at every corner
proc balance_errors {instance stem top_means} {
  set errors {}
  dict for {corner top_mean} $top_means {
    set pin [get_pins $instance/clk]
    set latency [partition_latency $stem $corner [clock_pin_slew $pin $corner]]
    dict set errors $corner [expr {[clock_pin_arrival $pin $corner] + $latency - $top_mean}]
  }
  return $errors
}

proc largest_error {errors} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
}

# Hold a partition no earlier than the allowance at SS and no later than
# the allowance at FF, where every input into it would need hold cells
proc balance_fits {errors} {
  global balance_early balance_late balance_tolerance
  return [expr {[dict get $errors SS] >= -$balance_early && [dict get $errors FF] <= $balance_late
    && [largest_error $errors] <= $balance_tolerance}]
}

# Put a chain of delay cells in front of a partition's clock pin
proc insert_clock_delay {instance chain tag} {
  set buffers {}
  set index 0
  foreach cell $chain {
    set name clkdelay_${tag}_${index}_[regsub -all {[^A-Za-z0-9_]} $instance _]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/clk] \
      -buffer_name $name -net_name ${name}_clk]
    lappend buffers [get_name $buffer]
    incr index
  }
  estimate_parasitics -placement
  return $buffers
}

# The top's registers, as the engine's sign-off sees them with the partitions as models
set top_means [dict create]
dict for {corner pins} [::clock_arrival::sinks clk] {
  dict set top_means $corner [::clock_arrival::mean $pins]
}

# Try each chain on each partition and keep the shortest that brings its
# registers within the allowances of the top's. A delay cell's slow-to-fast
# ratio is about 1.7 to 2, where the top's tree runs 1.7 and a partition's
# own tree 1.6, so a partition balanced at SS comes late at FF.
set balance_report [open $report_dir/cts_balance.rpt w]
puts $balance_report "top register mean: [join [lmap {corner mean} $top_means {format "%s %.1f ps" $corner $mean}] {, }]"
set partition_stems [dict create]
foreach stem [partition_views] {
  dict set partition_stems [file tail $stem] $stem
}
set partitions {}
foreach inst [$block getInsts] {
  if {[dict exists $partition_stems [[$inst getMaster] getName]]} {
    lappend partitions [$inst getName]
  }
}
set trial 0
set worst_balance 0.0
foreach instance [lsort $partitions] {
  set master [[[$block findInst $instance] getMaster] getName]
  set stem [dict get $partition_stems $master]
  set before [balance_errors $instance $stem $top_means]
  set best {}
  set best_error [largest_error $before]
  set fits [balance_fits $before]
  set best_delay 0.0
  if {!$fits} {
    foreach chain $balance_chains {
      incr trial
      set buffers [insert_clock_delay $instance $chain trial$trial]
      set errors [balance_errors $instance $stem $top_means]
      remove_buffers {*}$buffers
      set delay [expr {[dict get $errors SS] - [dict get $before SS]}]
      set chain_fits [balance_fits $errors]
      if {($chain_fits && (!$fits || $delay < $best_delay)) || (!$chain_fits && !$fits && [largest_error $errors] < $best_error)} {
        set best $chain
        set best_error [largest_error $errors]
        set best_delay $delay
        set fits $chain_fits
      }
    }
  }
  estimate_parasitics -placement
  if {[llength $best] > 0} {
    foreach buffer [insert_clock_delay $instance $best balance] {
      set inst [$block findInst $buffer]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set_dont_touch [get_cells $buffer]
    }
  }
  set after [balance_errors $instance $stem $top_means]
  set worst_balance [expr {max($worst_balance, [largest_error $after])}]
  puts $balance_report [format "%-14s %-40s before %s, after %s" $instance [expr {[llength $best] ? [join $best +] : "no delay"}] \
    [join [lmap {corner value} $before {format "%s %+.1f" $corner $value}] " "] \
    [join [lmap {corner value} $after {format "%s %+.1f" $corner $value}] " "]]
}
close $balance_report
puts "cts: [string trim [exec cat $report_dir/cts_balance.rpt]]"
if {$worst_balance > $balance_tolerance} {
  error "cts: a partition's registers stay [format %.1f $worst_balance] ps from the top's, over the $balance_tolerance ps allowed"
}
