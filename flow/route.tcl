# Routing stage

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

# Route globally, and stop on overflow
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on global routes, then route the changes again
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
defer_hold 1 route
repair_hold -hold_margin $hold_margin -max_buffer_percent 60
defer_hold 0 route
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_verilog $out_dir/5_route.v

# Count router markers, antennas, open nets and loose supply pins
set markers [regexp -all -line {violation type} [exec cat $report_dir/route_drc.rpt]]
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "route: unrouted net [$net getName]"
    incr unrouted
  }
}
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "route: loose supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose_supply
    }
  }
}
set checks [open $report_dir/route_checks.rpt w]
puts $checks "router_markers $markers\nantennas $antennas\nunrouted_nets $unrouted\nloose_supply_pins $loose_supply"
close $checks
puts "route: [exec cat $report_dir/route_checks.rpt]"

# Report timing on extracted wires with the sign-off constraints
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_stage_timing route
