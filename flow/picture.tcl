# Layout picture

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
set layout $out_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout $::env(PICTURE_DEF)
}
read_def $layout

# Save a small picture of the whole die
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/$level.png
puts "picture: $out_dir/$level.png"
