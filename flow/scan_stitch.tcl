# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_limit 200

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Give the net on a port, making one for a port that drives nothing yet
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Sort scan flops by the clock that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Give every domain its own chains, each chain a strip of the die that runs
# down on its west half and back up on its east half, so both ends lie north
set longest 0
set stitched 0
dict for {clock range} $scan_ports {
  lassign $range first last
  set chains [expr {$last - $first + 1}]
  if {![dict exists $domains $clock]} {
    error "scan: no scan flops on $clock for chains $first to $last"
  }
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  puts "scan: $count flops on $clock in $chains chains"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {($count * $chain) / $chains}]
    set end [expr {($count * ($chain + 1)) / $chains - 1}]
    set strip [lrange $flops $start $end]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set down {}
    set up {}
    foreach flop $strip {
      if {[lindex $flop 1] < $middle} {
        lappend down $flop
      } else {
        lappend up $flop
      }
    }
    set order [concat [lsort -real -decreasing -index 2 $down] [lsort -real -index 2 $up]]

    # Join scan_in, each flop's output to the next one's SI, and the last to scan_out
    set index [expr {$first + $chain}]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # Reuse the port's buffer, whose input the RTL tied low
    set out_net [port_net "scan_out\[$index\]"]
    set buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } else {
      foreach iterm [$out_net getITerms] {
        $iterm disconnect
      }
      [$block findBTerm "scan_out\[$index\]"] disconnect
      [$block findBTerm "scan_out\[$index\]"] connect $previous
    }
    set longest [expr {max($longest, [llength $order])}]
    incr stitched [llength $order]
  }
}

# Report what was stitched and any chain over the limit
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
puts "scan: $stitched of $total scan flops stitched, longest chain $longest"
if {$longest > $chain_limit} {
  puts "scan: longest chain $longest is over the limit of $chain_limit flops"
}
if {$stitched != $total} {
  error "scan: [expr {$total - $stitched}] scan flops are on no chain"
}
