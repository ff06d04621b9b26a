# Engine partitions and pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the partitions by master
set slices {}
foreach cell [get_cells -filter "ref_name == wcmp_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
set rebalancer [get_full_name [get_cells -filter "ref_name == wcmp_rebalancer" *]]
if {[llength $slices] != 4 || [llength $rebalancer] != 1} {
  error "expected four slices and one rebalancer, found [llength $slices] and [llength $rebalancer]"
}

# Stand them in one row above the band of port buffer rows
set x $core_llx
set row_y [format %.3f [expr {$core_lly + $south_band + $macro_halo_y}]]
foreach name [list {*}[lrange $slices 0 1] $rebalancer {*}[lrange $slices 2 3]] {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $units}]
  puts "macro: $name at $x $row_y, [format %.3f $width] um wide"
  set x [expr {$x + $width + $channel_width}]
}
set row_end [expr {$x - $channel_width}]
if {abs($row_end - $core_urx) > 0.01} {
  error "the partition row ends at $row_end um, not at the core edge $core_urx um"
}

# Check the keep-out falls where the rebalancer carries it
set owner [[$block findInst $rebalancer] getBBox]
lassign [lmap value $keepout {expr {round($value * $units)}}] keepout_llx keepout_lly keepout_urx keepout_ury
if {$keepout_llx < [$owner xMin] || $keepout_urx > [$owner xMax] ||
    $keepout_lly < [$owner yMin] || $keepout_ury > [$owner yMax]} {
  error "the keep-out $keepout um is not inside $rebalancer"
}

# Find the partition pin that a port joins directly
proc partition_pin {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Put each lane port right under its slice pin, on the same layer
set south 0
foreach port [ports_in_order lk*] {
  set iterm [partition_pin $port]
  if {$iterm eq ""} {
    error "lane port $port joins no slice pin"
  }
  set pin_box [$iterm getBBox]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$pin_box yMax] - [$pin_box yMin]) / 2.0 / $units}]
  place_pin -pin_name $port -layer [$layer getName] -location [list $pin_x $pin_y] -force_to_die_boundary
  incr south
}
puts "pins: $south lane ports under their slice pins"

# Aim north ports at their partition pin, the rest at the middle
set middle [ports_in_order {ld_* clk rst_n test_mode scan_en apb_* pclk presetn}]
set middle_start [expr {$die_width / 2.0 - [llength $middle] * $north_pin_pitch}]
set aims {}
set index 0
foreach port $middle {
  lappend aims [list [expr {$middle_start + 2 * $index * $north_pin_pitch}] $port]
  incr index
}
foreach port [ports_in_order {scan_in* scan_out*}] {
  set iterm [partition_pin $port]
  if {$iterm ne ""} {
    set pin_box [$iterm getBBox]
    lappend aims [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] $port]
  } else {
    lappend aims [list [expr {$die_width / 2.0}] $port]
  }
}

# Spread them apart in that order, first east and then back west
set aims [lsort -real -index 0 $aims]
set places {}
set previous -1e9
foreach aim $aims {
  set previous [expr {max([lindex $aim 0], $previous + $north_pin_pitch)}]
  lappend places $previous
}
set limit [expr {$die_width - 1.0}]
for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
  set limit [expr {min([lindex $places $index], $limit)}]
  lset places $index $limit
  set limit [expr {$limit - $north_pin_pitch}]
}
foreach aim $aims place $places {
  place_pin -pin_name [lindex $aim 1] -layer [lindex $north_pin_layers 0] \
    -location [list $place $die_height] -force_to_die_boundary
}
puts "pins: [llength $aims] ports on the north edge"
