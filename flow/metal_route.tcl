# Route the changed nets of a metal-only change, every other wire held

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Count what is held and what is left to route
set held 0
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  }
}
puts "metal_route: $held special nets held, [llength $routed] nets to route"

# New wires stay on M2 to M4, below the held V4 and upper metal
set metal_layers M2-M4
set_routing_layers -signal $metal_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $metal_layers -] 0] \
  -top_routing_layer [lindex [split $metal_layers -] 1] \
  -output_drc $out_dir/metal_route_drc.rpt -verbose 1
write_def $out_dir/metal_routed.def
