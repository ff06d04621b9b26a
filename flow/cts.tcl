# Clock tree stage

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_timing_views {ss ff}
read_db $::env(IN_DB)
read_constraints $::env(SDC) $flow_sdc_drop flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, where the tree is routed, not on the platform's mean
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net while the tree is built, because the
# tree builder would give them a macro tree of their own with its own timing
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $detached] SRAM clock pins taken off their nets"

# Build the trees in LVT, through the tool's hook where it bounds skew its own way
set clock_tree_options [list -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]]
if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)/clock_tree.tcl]} {
  source $::env(TOOL_HOOKS)/clock_tree.tcl
} else {
  clock_tree_synthesis {*}$clock_tree_options
}

# Find the leaf buffers below a net, those that drive register clock pins
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^BUF} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        set driver [[$current getFirstOutput] getInst]
        if {[lsearch -exact $leaves $driver] < 0} {
          lappend leaves $driver
        }
      }
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own, fed from the net one level above
# the nearest leaf buffer. The macro's clock pins load a leaf with 25 fF each,
# and an SRAM clocked a little before its registers gains on both its read
# paths and the hold of its inputs.
set sram_clocks [dict create]
foreach entry $detached {
  lassign $entry iterm net
  dict lappend sram_clocks [[$iterm getInst] getName] $entry
}
set sram_buffer [$db findMaster $sram_clock_buffer]
dict for {name entries} $sram_clocks {
  lassign [lindex $entries 0] iterm net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer found under [$net getName] for $name"
  }
  set feed [[$nearest findITerm A] getNet]
  set parent [[$feed getFirstOutput] getInst]
  if {[regexp {^BUF} [[$parent getMaster] getName]]} {
    set feed [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_[regsub -all {[^A-Za-z0-9_]} $name _]]
  set sram_net [odb::dbNet_create $block [$buffer getName]_clk]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  foreach entry $entries {
    [lindex $entry 0] connect $sram_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "cts: [dict size $sram_clocks] SRAMs clocked from buffers of their own at leaf level"

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC) $flow_sdc_drop flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the partitions' clocks to the top's registers
if {[llength [partition_views]] > 0} {
  source $flow_dir/balance.tcl
}

# Report the tree before repair
report_clock_skew > $report_dir/cts_tree_skew.rpt
report_clock_latency > $report_dir/cts_tree_latency.rpt

# Repair setup, then hold with a margin for the engine's flat timing
repair_timing -setup -setup_margin $setup_margin
defer_hold 1 cts
repair_hold -hold_margin $hold_margin -max_buffer_percent 60

# Mend the slew of hold cells that drive long wires, then hold again
repair_design
repair_hold -hold_margin $hold_margin -max_buffer_percent 60
defer_hold 0 cts
detailed_placement
check_placement -verbose

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

# Report timing after the tree with the sign-off constraints
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts
report_clock_latency > $report_dir/cts_latency.rpt
