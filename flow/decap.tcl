# Decoupling capacitance

set units [$block getDbUnitsPerMicron]
set decap_masters {}
foreach size {10 6 4 2 1} {
  set master [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_R]
  lappend decap_masters [list $master [$master getWidth]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Note the places that want decap first: clock leaf buffers, clock gates and SRAM edges
set near_boxes {}
set reach_x [expr {round(2.0 * $units)}]
set reach_y [expr {2 * $row_height}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set box [$inst getBBox]
  if {[regexp {^(fakeram|fakeregfile)} $master_name]} {
    set reach [expr {round(3.0 * $units)}]
    lappend near_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    continue
  }
  set leaf 0
  if {[regexp {^ICG} $master_name]} {
    set leaf 1
  } elseif {[regexp {^BUF} $master_name]} {
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getSigType] eq "CLOCK" && [[$sink getMTerm] getName] in {CLK clk wclk rclk}} {
          set leaf 1
          break
        }
      }
    }
  }
  if {$leaf} {
    lappend near_boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
}

# Find the free stretches of every row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set y [$bounds yMin]
  set cursor [$bounds xMin]
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach span [concat $taken [list [list [$bounds xMax] [$bounds xMax]]]] {
    lassign $span start end
    set start [expr {min($start, [$bounds xMax])}]
    if {$start - $cursor >= [lindex $decap_masters end 1]} {
      lappend gaps [list $cursor $start $y [$row getOrient]]
    }
    set cursor [expr {max($cursor, $end)}]
  }
}

# Fill the gaps near those places first, then the rest, widest cells first
proc near_place {gap boxes} {
  lassign $gap start end y
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$start < $urx && $end > $llx && $y < $ury && $y >= $lly} {
      return 1
    }
  }
  return 0
}
set decap_count 0
set decap_area 0.0
foreach pass {near rest} {
  set placed 0
  foreach gap $gaps {
    if {[near_place $gap $near_boxes] != ($pass eq "near")} {
      continue
    }
    lassign $gap cursor end y orient
    foreach entry $decap_masters {
      lassign $entry master width
      while {$end - $cursor >= $width} {
        set inst [odb::dbInst_create $block $master decap_$decap_count]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        set decap_area [expr {$decap_area + double($width) * $row_height / $units / $units}]
        incr decap_count
        incr placed
      }
    }
  }
  puts "decap: $placed cells in the $pass pass"
}
puts [format "decap: %d cells, %.1f um2" $decap_count $decap_area]
