# Metal-only change with spare cells

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find an existing pin by its instance and terminal names
proc find_pin {reference} {
  global block
  set split [string last / $reference]
  set inst_name [string range $reference 0 [expr {$split - 1}]]
  set term_name [string range $reference [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $term_name"
  }
  return $iterm
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the gate list
set gates {}
set moves [dict create]
set patch [open $::env(PATCH)]
foreach line [split [read $patch] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lappend gates [lrange $words 1 end]
    }
    move {
      dict lappend moves [lindex $words 1] {*}[lrange $words 2 end]
    }
    default {
      error "metal: cannot read '$line'"
    }
  }
}
close $patch

# Spare masters by kind
set kind_masters {inv INVx1 nand2 NAND2xp5 nor2 NOR2xp33 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 mux AO22x1 buf BUFx2}

# Free spares of each kind, found by name and master
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] && [dict exists $kind_masters $kind]} {
    if {![string match "[dict get $kind_masters $kind]_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      error "metal: [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict lappend free $kind $inst
  }
}

# Resolve every source to a net or an earlier gate before any pin moves
set sources [dict create]
set anchors [dict create]
set made {}
foreach gate $gates {
  lassign $gate name kind
  set inputs {}
  set points {}
  foreach binding [lrange $gate 2 end] {
    set pin_name [lindex [split $binding =] 0]
    set value [string range $binding [expr {[string length $pin_name] + 1}] end]
    if {[string index $value 0] eq "="} {
      set gate_source [string range $value 1 end]
      if {$gate_source ni $made} {
        error "metal: $name reads $gate_source before it is made"
      }
      lappend inputs $pin_name [list gate $gate_source]
    } else {
      set iterm [find_pin $value]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal: $binding has no net"
      }
      lappend inputs $pin_name [list net $net]
      lappend points [pin_place $iterm]
    }
  }
  if {[dict exists $moves $name]} {
    foreach reference [dict get $moves $name] {
      lappend points [pin_place [find_pin $reference]]
    }
  }
  dict set sources $name $inputs
  dict set anchors $name $points
  lappend made $name
}

# Gates that each gate's output feeds
set feeds [dict create]
foreach gate $gates {
  dict set feeds [lindex $gate 0] {}
}
dict for {name inputs} $sources {
  foreach {pin_name source} $inputs {
    if {[lindex $source 0] eq "gate"} {
      dict lappend feeds [lindex $source 1] $name
    }
  }
}

# Wire cost of a gate on a spare: Manhattan distance to its fixed pins and to the
# spares of the gates it reads and feeds that are placed already
proc gate_cost {name inst} {
  global sources anchors feeds assigned
  lassign [$inst getLocation] x y
  set points [dict get $anchors $name]
  foreach {pin_name source} [dict get $sources $name] {
    if {[lindex $source 0] eq "gate" && [dict exists $assigned [lindex $source 1]]} {
      lappend points [[dict get $assigned [lindex $source 1]] getLocation]
    }
  }
  foreach other [dict get $feeds $name] {
    if {[dict exists $assigned $other]} {
      lappend points [[dict get $assigned $other] getLocation]
    }
  }
  set cost 0
  foreach point $points {
    incr cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
  return $cost
}

# Take for each gate in turn the free spare of its kind nearest to what it joins
set assigned [dict create]
foreach gate $gates {
  lassign $gate name kind
  set group ""
  regexp {^([a-z0-9]+)@(\d+)$} $kind -> kind group
  if {![dict exists $free $kind]} {
    error "metal: no $kind spares"
  }
  set best ""
  foreach inst [dict get $free $kind] {
    if {$group ne "" && ![string match "spare_g${group}_*" [$inst getName]]} {
      continue
    }
    set cost [gate_cost $name $inst]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "metal: no free $kind spare for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set assigned $name $best
}

# Lift each spare's inputs off the tie net onto the gate's sources
set changed [dict create]
set outputs [dict create]
set chosen {}
foreach gate $gates {
  lassign $gate name kind
  set best [dict get $assigned $name]
  $best setDoNotTouch 0
  set output [odb::dbNet_create $block metal_$name]
  dict set outputs $name $output
}
foreach gate $gates {
  lassign $gate name kind
  regsub {@\d+$} $kind {} kind
  set best [dict get $assigned $name]
  foreach {pin_name source} [dict get $sources $name] {
    set net [expr {[lindex $source 0] eq "gate" ? [dict get $outputs [lindex $source 1]] : [lindex $source 1]}]
    set iterm [$best findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "metal: [$best getName] has no pin $pin_name"
    }
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  set output [dict get $outputs $name]
  [$best findITerm Y] connect $output
  dict set changed [$output getName] 1
  set place [$best getLocation]
  lappend chosen [list $name $kind [$best getName] [expr {[lindex $place 0] / double($units)}] [expr {[lindex $place 1] / double($units)}]]
}

# Move the sinks onto the new outputs
dict for {name references} $moves {
  foreach reference $references {
    set iterm [find_pin $reference]
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [dict get $outputs $name]
  }
}

# Drop the wiring of every net whose pins changed
foreach net_name [lsort [dict keys $changed]] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set report [open $out_dir/metal_spares.txt w]
puts $report "# Spares in use, written by make metal-engine (flow/metal.tcl from eco/metal_gates.txt)"
puts $report "# gate kind spare x_um y_um"
foreach entry $chosen {
  puts $report [format "%-16s %-6s %-24s %8.3f %8.3f" {*}$entry]
}
close $report
set report [open $out_dir/metal_nets.txt w]
puts $report [join [lsort [dict keys $changed]] \n]
close $report
write_def $out_dir/metal_open.def
puts "metal: [llength $chosen] spares in use, [dict size $changed] nets to route again"
