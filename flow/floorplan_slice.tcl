# Slice macros and pins

# Find the SRAMs of each lane
proc lane_macros {master pattern} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" $pattern] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# Stack one lane's tables in a column, descriptors first
proc place_column {names x orientation} {
  global core_lly macro_gap descriptor_pattern
  set descriptors {}
  set buckets {}
  foreach name $names {
    if {[string match $descriptor_pattern $name]} {
      lappend descriptors $name
    } else {
      lappend buckets $name
    }
  }
  set height [lindex [master_size fakeregfile_128x64] 1]
  set y [snap_to_pin_grid $core_lly up]
  foreach name [concat $descriptors $buckets] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "macro: $name at $x $y $orientation"
    set y [expr {$y + $height + $macro_gap}]
  }
}

# Place lane 0 west with pins east, lane 1 east with pins west
set table_width [lindex [master_size fakeregfile_128x64] 0]
set lane0_tables [lane_macros fakeregfile_128x64 [lindex $lane_patterns 0]]
set lane1_tables [lane_macros fakeregfile_128x64 [lindex $lane_patterns 1]]
place_column $lane0_tables $core_llx MY
place_column $lane1_tables [expr {$core_urx - $table_width}] R0

# Place the activity macros back to back below the north band
lassign [master_size fakeregfile_64x64] activity_width activity_height
set middle [expr {$die_width / 2.0}]
set activity_y [snap_to_pin_grid [expr {$core_ury - $north_band - $activity_height}] down]
set activity0 [lane_macros fakeregfile_64x64 [lindex $lane_patterns 0]]
set activity1 [lane_macros fakeregfile_64x64 [lindex $lane_patterns 1]]
place_macro -macro_name $activity0 -location [list [expr {$middle - $activity_width}] $activity_y] \
  -orientation R0 -exact
place_macro -macro_name $activity1 -location [list $middle $activity_y] -orientation MY -exact
puts "macro: $activity0 and $activity1 back to back at y $activity_y"

# Place lane ports south in pipeline order, between the table columns
set lane_fields {req_valid req_key req_group req_tag rsp_valid rsp_member rsp_tag rsp_status}
set south_ports {}
foreach lane {lk0 lk1} {
  foreach field $lane_fields {
    lappend south_ports {*}[ports_in_order ${lane}_$field]
  }
}
place_pin_row $south_ports bottom $south_pin_layers [expr {$core_llx + $table_width}] \
  [expr {$core_urx - $table_width}]

# Place control, status, clock and test ports north
set north_ports [ports_in_order {scan_in* test_mode scan_en ctl_valid ctl_op* ctl_addr* ctl_data*
  clk rst_n sts_veto sts_act_valid sts_act_data* sts_table_wr sts_lookup* sts_subst* scan_out*}]
place_pin_row $north_ports top $north_pin_layers 1.0 [expr {$die_width - 1.0}]
