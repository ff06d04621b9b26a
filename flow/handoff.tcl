# Partition hand-off views

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Run one session per corner, so each model keeps its own clock-to-output
set corner [string toupper $::env(CORNER)]
read_abstracts
read_timing_views $corner
read_db $::env(IN_DB)
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# Time the routed partition on its own wires
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/handoff_$corner.spef
write_spef $spef
read_spef $spef

# Write the timing model from the constraints less their driving cells, which
# the model would count into every arc
read_constraints $::env(SDC) {^\s*set_driving_cell\M}
set_propagated_clock [all_clocks]

# Record the mean register latency behind the clock pin against the slew at
# the pin, which the top's tree balances against
set latency [open $handoff_dir/${design_top}_$corner.latency w]
foreach slew {0 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  puts $latency [format "clk %d %.2f" $slew [mean_clock_arrival clk]]
}
close $latency
set_input_transition 0 [get_ports clk]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $handoff_dir/${design_top}_$corner.lib
puts "handoff: $handoff_dir/${design_top}_$corner.lib"
if {$corner ne "SS"} {
  exit
}

# Write the netlist, parasitics and the constraints as applied, with the slow corner
file copy -force $spef $handoff_dir/$design_top.spef
write_verilog $handoff_dir/$design_top.v
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/$design_top.sdc

# Block every routing layer up to the top one over the core, and write the abstract
set block [ord::get_db_block]
set core [$block getCoreArea]
set top_number [string range $routing_top_layer 1 end]
for {set number 1} {$number <= $top_number} {incr number} {
  set layer [[ord::get_db_tech] findLayer M$number]
  odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
puts "handoff: $handoff_dir/$design_top.lef, .v, .spef and .sdc"
