# Routed ECO stage

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_timing_views {ss ff}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC) $flow_sdc_drop flow
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Run in two rounds. The first repairs on the route stage's extraction, the
# last on the first round's, so that a repair whose estimate was wrong gets
# mended on real wires. Only the last round adds decap and fill.
set eco_round $::env(ECO_ROUND)
set stage [expr {$eco_round eq "last" ? "eco" : "eco_$eco_round"}]
set stem $out_dir/6_$stage

# Time on the routed wires, each corner from its own reading of the extraction
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene [file rootname $::env(IN_DB)].spef
}
report_stage_timing ${stage}_start

# Note every placed cell, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold to the flow's margin in the rows that fill had taken, leaving
# setup 5 ps. Slew repair stays out, because its long-wire buffers cost the
# top's setup.
remove_fillers
global_route -start_incremental
repair_hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 5

# Repair setup with the level's margin in hand
repair_timing -setup -setup_margin $eco_setup_margin

# Legalize the new cells around the locked old ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net of a new, resized or moved cell, and route those again.
# The router keeps the other wires, and a net whose pins moved under its old
# wires would otherwise be left with opens.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$stage: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

# Add decap after the last change of placement, since removing fillers would
# take it too, then fill the rest
if {$eco_round eq "last"} {
  source [file join $flow_dir decap.tcl]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# Save before extraction, which drops the router's patches
write_db $stem.odb
if {$eco_round eq "last"} {
  write_def $stem.def
  write_verilog $stem.v
}

# Count router markers, open nets and loose supply pins
set markers [regexp -all -line {violation type} [exec cat $report_dir/${stage}_drc.rpt]]
set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "$stage: unrouted net [$net getName]"
    incr unrouted
  }
}
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply
    }
  }
}
set checks [open $report_dir/${stage}_checks.rpt w]
puts $checks "router_markers $markers\nantennas $antennas\nunrouted_nets $unrouted\nloose_supply_pins $loose_supply\ncells_changed $changed"
close $checks
puts "$stage: [exec cat $report_dir/${stage}_checks.rpt]"

# Report timing on extracted wires with the sign-off constraints
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene $stem.spef
}
report_stage_timing $stage
