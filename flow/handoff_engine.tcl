# Engine hand-off views

source [file join [file dirname [file normalize [info script]]] common.tcl]

set view $::env(VIEW)
set handoff_dir $out_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Abstract, from the routed database over the partitions' abstracts
if {$view eq "abstract"} {

  # Cut a hole out of the die, in four rectangles
  proc die_less {die_box hole} {
    lassign $die_box die_llx die_lly die_urx die_ury
    lassign $hole llx lly urx ury
    return [list [list $die_llx $die_lly $llx $die_ury] [list $urx $die_lly $die_urx $die_ury] \
      [list $llx $die_lly $urx $lly] [list $llx $ury $urx $die_ury]]
  }

  # Cut boxes out of a box, keeping the rest as rectangles
  proc box_less {box cutters} {
    set pieces [list $box]
    foreach cutter $cutters {
      lassign $cutter cut_llx cut_lly cut_urx cut_ury
      set next {}
      foreach piece $pieces {
        lassign $piece llx lly urx ury
        if {$cut_llx >= $urx || $cut_urx <= $llx || $cut_lly >= $ury || $cut_ury <= $lly} {
          lappend next $piece
          continue
        }
        if {$cut_llx > $llx} { lappend next [list $llx $lly $cut_llx $ury] }
        if {$cut_urx < $urx} { lappend next [list $cut_urx $lly $urx $ury] }
        set middle_llx [expr {max($llx, $cut_llx)}]
        set middle_urx [expr {min($urx, $cut_urx)}]
        if {$cut_lly > $lly} { lappend next [list $middle_llx $lly $middle_urx $cut_lly] }
        if {$cut_ury < $ury} { lappend next [list $middle_llx $cut_ury $middle_urx $ury] }
      }
      set pieces $next
    }
    return $pieces
  }

  # List a block's supply straps from M5 up as net, layer and box
  proc supply_straps {block} {
    set straps {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= 5} {
            lappend straps [list $net_name [[$box getTechLayer] getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    return $straps
  }

  # Take the rebalancer's straps from its own routed database, because its
  # abstract shows none of them
  read_db $::env(REB_DB)
  set inner_straps [supply_straps [ord::get_db_block]]
  ord::clear

  read_abstracts
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set strap_layer [$tech findLayer M9]
  set die_box [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
  set window_box [lmap value $window {expr {round($value * $units)}}]
  lassign $window_box window_llx window_lly window_urx window_ury
  set top_level [[$tech findLayer $routing_top_layer] getRoutingLevel]

  # Add the rebalancer's straps to the engine's own, in engine coordinates
  set straps [supply_straps $block]
  set owner ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcmp_rebalancer"} {
      set owner $inst
    }
  }
  if {$owner eq "" || [$owner getOrient] ne "R0"} {
    error "no rebalancer placed R0 in the engine"
  }
  lassign [$owner getLocation] offset_x offset_y
  foreach strap $inner_straps {
    lassign $strap net_name layer_name llx lly urx ury
    lappend straps [list $net_name $layer_name [expr {$llx + $offset_x}] [expr {$lly + $offset_y}] \
      [expr {$urx + $offset_x}] [expr {$ury + $offset_y}]]
  }

  # Clip the straps to the window
  set window_straps {}
  foreach strap $straps {
    lassign $strap net_name layer_name llx lly urx ury
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level ||
        $llx >= $window_urx || $urx <= $window_llx || $lly >= $window_ury || $ury <= $window_lly} {
      continue
    }
    lappend window_straps [list $net_name $layer_name [expr {max($llx, $window_llx)}] \
      [expr {max($lly, $window_lly)}] [expr {min($urx, $window_urx)}] [expr {min($ury, $window_ury)}]]
  }

  # Bump pads as the sign-off power sources place them
  set bump_first_y 30.0
  set bump_pad 16.0
  set half_pad [expr {round($bump_pad / 2.0 * $units)}]

  # Give each rail one supply pin port under each of its bump pads, on the
  # pieces of the M9 straps that the pad covers
  set pads {}
  set pad_pieces {}
  foreach {net first_x} [list VDD $bump_first_x VSS [expr {$bump_first_x + $bump_pitch / 2.0}]] {
    set bterm [$block findBTerm $net]
    set old_pins [$bterm getBPins]
    foreach bpin $old_pins {
      odb::dbBPin_destroy $bpin
    }
    set count 0
    for {set x $first_x} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $bump_first_y} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        set centre_x [expr {round($x * $units)}]
        set centre_y [expr {round($y * $units)}]
        set pieces {}
        foreach strap $straps {
          lassign $strap net_name layer_name llx lly urx ury
          if {$net_name eq $net && $layer_name eq "M9" &&
              $llx >= $centre_x - $half_pad && $urx <= $centre_x + $half_pad &&
              $lly <= $centre_y - $half_pad && $ury >= $centre_y + $half_pad} {
            lappend pieces [list $llx [expr {$centre_y - $half_pad}] $urx [expr {$centre_y + $half_pad}]]
          }
        }
        if {$pieces eq ""} {
          error "the $net bump pad at $x $y um covers no $net strap"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach piece $pieces {
          odb::dbBox_create $bpin $strap_layer {*}$piece
        }
        $bpin setPlacementStatus FIRM
        lappend pads [list [expr {$centre_x - $half_pad}] [expr {$centre_y - $half_pad}] \
          [expr {$centre_x + $half_pad}] [expr {$centre_y + $half_pad}]]
        lappend pad_pieces {*}$pieces
        incr count
      }
    }
    puts "abstract: $net pins under $count bump pads"
  }

  # Give the monitor its supply on the window's M5 straps, the nearest to its
  # own M4, and keep the straps above as obstructions
  set supply_layer [$tech findLayer M5]
  foreach strap $window_straps {
    lassign $strap net_name layer_name llx lly urx ury
    if {$layer_name eq "M5"} {
      set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $bpin $supply_layer $llx $lly $urx $ury
      $bpin setPlacementStatus FIRM
      puts "abstract: $net_name pin on M5 in the window, [format {%.3f %.3f %.3f %.3f} \
        {*}[lmap value [lrange $strap 2 end] {expr {double($value) / $units}}]] um"
    }
  }

  # Write the abstract, blocking every layer in use
  set abstract $handoff_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Block every layer below M5 but over the keep-out, M5 to the top routing
  # layer but over the window and its straps there, and M8 and M9 on their
  # straps and bump pads alone. The partitions' own abstracts block their
  # whole core, so the written abstract closes the keep-out too.
  set keepout_box [lmap value $keepout {expr {round($value * $units)}}]
  set source [open $abstract]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set kept {}
  set layer_names {}
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      lappend kept $line
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      foreach layer_name [lsort -unique [concat $layer_names M8 M9]] {
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        if {$level < 5} {
          set boxes [die_less $die_box $keepout_box]
        } elseif {$level <= $top_level} {
          set boxes [die_less $die_box $window_box]
          foreach strap $window_straps {
            if {[lindex $strap 1] eq $layer_name && $layer_name ne "M5"} {
              lappend boxes [lrange $strap 2 end]
            }
          }
        } else {
          set boxes {}
          set cutters [expr {$layer_name eq "M9" ? $pad_pieces : {}}]
          foreach strap $straps {
            if {[lindex $strap 1] eq $layer_name} {
              lappend boxes {*}[box_less [lrange $strap 2 end] $cutters]
            }
          }
          if {$layer_name eq "M9"} {
            foreach pad $pads {
              lappend boxes {*}[box_less $pad $pad_pieces]
            }
          }
        }
        lappend kept "    LAYER $layer_name ;"
        foreach box $boxes {
          lappend kept "     RECT  [join [lmap value $box {format %.3f [expr {double($value) / $units}]}]] ;"
        }
        puts "abstract: $layer_name blocked by [llength $boxes] rectangles"
      }
      lappend kept $line
    } elseif {$in_obstructions} {
      if {[regexp {^\s*LAYER (\S+) ;\s*$} $line -> layer_name]} {
        if {[$tech findLayer $layer_name] eq "NULL"} {
          error "abstract: no layer $layer_name in the technology"
        }
        lappend layer_names $layer_name
      } elseif {![regexp {^\s*RECT\s+\S+ \S+ \S+ \S+ ;\s*$} $line]} {
        error "abstract: cannot read the obstruction line '$line'"
      }
    } else {
      lappend kept $line
    }
  }
  set sink [open $abstract w]
  puts $sink [join $kept \n]
  close $sink
  puts "abstract: keep-out $keepout um open below M5, window $window um open on M5 to $routing_top_layer but its straps"
  puts "handoff: $abstract"
  exit
}

# Timing views, one corner a session, of the engine linked flat over the
# partitions' routed netlists
set corner [string toupper $view]
read_timing_views $corner
foreach master $::env(MACROS) {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
set engine_stem [file rootname $::env(IN_DB)]
set netlists [list {*}$::env(PARTITION_NETLISTS) $engine_stem.v]
foreach netlist $netlists {
  read_verilog $netlist
}

# Link the engine and annotate every partition copy. Linking again deletes
# the constraints and the parasitics, so each link reads the parasitics anew.
proc link_engine {} {
  global design_top engine_stem
  link_design $design_top
  read_spef $engine_stem.spef
  foreach entry $::env(PARTITION_SPEFS) {
    lassign [split $entry :] master spef
    foreach cell [get_cells -filter "ref_name == $master" *] {
      read_spef -path [get_full_name $cell] $spef
    }
  }
}
set ::clock_tree_built 1
source $flow_dir/reference.tcl

# Write the model in functional timing, from the constraints less their
# driving cells, which the model would count into every arc
link_engine
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC) {^\s*set_driving_cell\M}
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $handoff_dir/${design_top}_$corner.lib
puts "handoff: $handoff_dir/${design_top}_$corner.lib"
if {$corner ne "SS"} {
  exit
}

# Write each mode's constraints as applied, with the slow corner
set constraints_dir $handoff_dir
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
  file mkdir $constraints_dir
}
foreach mode {func shift} {
  link_engine
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc $constraints_dir/${design_top}_$mode.sdc
  puts "handoff: $constraints_dir/${design_top}_$mode.sdc"
}

# Join the routed netlists of every level in one file
set joined [open $handoff_dir/$design_top.v w]
foreach netlist $netlists {
  set source [open $netlist]
  fcopy $source $joined
  close $source
}
close $joined
puts "handoff: $handoff_dir/$design_top.v from [join $netlists {, }]"

# Copy each level's parasitics, which one set of extraction rules gives for every corner
file copy -force $engine_stem.spef $handoff_dir/$design_top.spef
foreach entry $::env(PARTITION_SPEFS) {
  lassign [split $entry :] master spef
  file copy -force $spef $handoff_dir/$master.spef
}
puts "handoff: parasitics of $design_top and [join [lmap entry $::env(PARTITION_SPEFS) {lindex [split $entry :] 0}] {, }]"
