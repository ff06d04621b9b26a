# Layout picture

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
set layout $out_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout $::env(PICTURE_DEF)
}
read_def $layout

# Save a small picture of the whole die, its longer side 800 pixels
set size 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set size $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/$level.png
puts "picture: $out_dir/$level.png"
