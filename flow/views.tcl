# Partition views

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Run one session per corner, so each view keeps its own clock-to-output
if {![info exists ::env(CORNER)]} {
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}
set corner [string toupper $::env(CORNER)]

read_abstracts
read_timing_views $corner
read_db $::env(IN_DB)

# Drop the driving cells, which the slow library names
read_constraints $::env(SDC) {^\s*set_driving_cell\M}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set view_dir $out_dir/views
file mkdir $view_dir
set view_lib $view_dir/${design_top}_$corner.lib
if {[info exists ::env(VIEW_LIB)]} {
  set view_lib $::env(VIEW_LIB)
}
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_lib
puts "views: $view_lib"

# Write the abstract once, with the slow corner
if {[info exists ::env(VIEW_LEF)]} {
  set view_lef $::env(VIEW_LEF)
} elseif {$corner eq "SS"} {
  set view_lef $view_dir/$design_top.lef
} else {
  exit
}

# Block every routing layer up to the top one over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set top_number [string range $routing_top_layer 1 end]
for {set number 1} {$number <= $top_number} {incr number} {
  set layer [[ord::get_db_tech] findLayer M$number]
  odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef -bloat_occupied_layers $view_lef
puts "views: $view_lef"
