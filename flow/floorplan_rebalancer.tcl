# Rebalancer macros and pins

lassign [master_size fakeram_256x64] ram_width ram_height

# Split the SRAMs into the shadow map and the member state
set shadow {}
set state {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $cell]
  if {[string match $state_pattern $name]} {
    lappend state $name
  } else {
    lappend shadow $name
  }
}
if {[llength $shadow] != 2 || [llength $state] != 1} {
  error "expected two shadow map SRAMs and one member state SRAM, found [llength $shadow] and [llength $state]"
}

# Stack the shadow map on the west edge, pins east
set y [snap_to_pin_grid [expr {$core_ury - $north_band - $ram_height}] down]
foreach name [lsort -dictionary $shadow] {
  place_macro -macro_name $name -location [list $core_llx $y] -orientation MY -exact
  puts "macro: $name at $core_llx $y MY"
  set y [expr {$y - $ram_height - $macro_gap}]
}

# Put the member state on the east edge, pins west
set y [snap_to_pin_grid [expr {$core_ury - $north_band - $ram_height}] down]
set x [expr {$core_urx - $ram_width}]
place_macro -macro_name $state -location [list $x $y] -orientation R0 -exact
puts "macro: $state at $x $y R0"

# Place every port north, clock in the middle
set north_ports [ports_in_order {scan_in* test_mode scan_en ld_valid ld_member* ld_load*
  cfg_valid cfg_op* cfg_addr* cfg_data* clk rst_n rd_valid rd_data* ready visit
  act_req act_word* act_valid act_data* cand_valid cand_bucket* cand_member* cand_done
  cand_result* scan_out*}]
place_pin_row $north_ports top $north_pin_layers 1.0 [expr {$die_width - 1.0}]
