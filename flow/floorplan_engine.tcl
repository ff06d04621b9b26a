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
foreach name [list {*}[lrange $slices 0 1] $rebalancer {*}[lrange $slices 2 3]] channel [concat $channel_widths 0] {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $units}]
  puts "macro: $name at $x $row_y, [format %.3f $width] um wide"
  set x [expr {$x + $width + $channel}]
}
if {abs($x - $core_urx) > 0.01} {
  error "the partition row ends at $x um, not at the core edge $core_urx um"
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

# Put every port where the chip expects it
set places [open $port_places]
set placed 0
foreach line [split [read $places] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line port layer port_x port_y
  place_pin -pin_name $port -layer $layer -location [list $port_x $port_y] -force_to_die_boundary
  incr placed
}
close $places
puts "pins: $placed ports at their places from [file tail $port_places]"

# Check each lane port still lies within reach of its slice pin, where the
# port buffer band takes up the offset
set worst 0.0
foreach port [ports_in_order lk*] {
  set iterm [partition_pin $port]
  if {$iterm eq ""} {
    error "lane port $port joins no slice pin"
  }
  set pin_box [$iterm getBBox]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set offset [expr {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$port_box xMin] + [$port_box xMax])) / 2.0 / $units}]
  set worst [expr {max($worst, $offset)}]
}
if {$worst > $lane_port_reach} {
  error "a lane port lies [format %.3f $worst] um off its slice pin, more than $lane_port_reach um"
}
puts "pins: lane ports at most [format %.3f $worst] um off their slice pins"
