# Engine hand-off views

source [file join [file dirname [file normalize [info script]]] common.tcl]

set view $::env(VIEW)
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# Abstract, from the routed database over the partitions' abstracts
if {$view eq "abstract"} {
  read_abstracts
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strap_layer [[ord::get_db_tech] findLayer M9]

  # Bump pads as the sign-off power sources place them
  set bump_first_y 30.0
  set bump_pad 16.0
  set half_pad [expr {round($bump_pad / 2.0 * $units)}]

  # Give each rail one supply pin port under each of its bump pads, on the
  # pieces of the M9 straps that the pad covers
  foreach {net first_x} [list VDD $bump_first_x VSS [expr {$bump_first_x + $bump_pitch / 2.0}]] {
    set bterm [$block findBTerm $net]
    set straps {}
    set old_pins [$bterm getBPins]
    foreach bpin $old_pins {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $strap_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bpin $old_pins {
      odb::dbBPin_destroy $bpin
    }
    set pads 0
    for {set x $first_x} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $bump_first_y} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        set centre_x [expr {round($x * $units)}]
        set centre_y [expr {round($y * $units)}]
        set pieces {}
        foreach strap $straps {
          lassign $strap llx lly urx ury
          if {$llx >= $centre_x - $half_pad && $urx <= $centre_x + $half_pad &&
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
        incr pads
      }
    }
    puts "abstract: $net pins under $pads bump pads"
  }

  # Block every layer in use over the whole die
  set abstract $handoff_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Open the monitor keep-out on every layer below M5. The partitions' own
  # abstracts block their whole core, so the written abstract closes it too.
  set open_below [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
  set source [open $abstract]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set kept {}
  set in_obstructions 0
  set opened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*)LAYER (\S+) ;\s*$} $line -> indent layer_name]} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set open [expr {$layer ne "NULL" && [$layer getRoutingLevel] < $open_below}]
    } elseif {$in_obstructions} {
      if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*$} $line -> indent llx lly urx ury]} {
        error "abstract: cannot read the obstruction line '$line'"
      }
      if {$open && $llx < $keepout_urx && $urx > $keepout_llx && $lly < $keepout_ury && $ury > $keepout_lly} {
        set cut_llx [expr {max($llx, $keepout_llx)}]
        set cut_urx [expr {min($urx, $keepout_urx)}]
        set pieces {}
        if {$keepout_llx > $llx} { lappend pieces [list $llx $lly $keepout_llx $ury] }
        if {$keepout_urx < $urx} { lappend pieces [list $keepout_urx $lly $urx $ury] }
        if {$keepout_lly > $lly} { lappend pieces [list $cut_llx $lly $cut_urx $keepout_lly] }
        if {$keepout_ury < $ury} { lappend pieces [list $cut_llx $keepout_ury $cut_urx $ury] }
        foreach piece $pieces {
          lappend kept "${indent}RECT  [join [lmap value $piece {format %.3f $value}]] ;"
        }
        lappend opened $layer_name
        continue
      }
    }
    lappend kept $line
  }
  set sink [open $abstract w]
  puts $sink [join $kept \n]
  close $sink
  puts "abstract: keep-out $keepout um open on [join [lsort -unique $opened] {, }]"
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
foreach mode {func shift} {
  link_engine
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc $handoff_dir/${design_top}_$mode.sdc
  puts "handoff: $handoff_dir/${design_top}_$mode.sdc"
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
