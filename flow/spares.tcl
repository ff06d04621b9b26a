# Spare cells

set spare_plan [open $::env(SPARE_SITES)]
set spare_lines [split [string trim [read $spare_plan]] \n]
close $spare_plan

set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "spares: the clock port $spare_clock_port has no net"
}

# Place each spare where the plan puts it, and fix it there (FIXED in DEF)
set tie_nets [dict create]
set spare_count 0
foreach line $spare_lines {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus LOCKED
  incr spare_count
  if {[regexp {^(spare_g\d+)_tie_0$} $name -> group]} {
    set net [odb::dbNet_create $block ${group}_lo]
    [$inst findITerm L] connect $net
    dict set tie_nets $group $net
  }
}

# Tie every input but the clock to the group's tie cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name -> group] || [string match *_tie_0 $name]} {
    continue
  }
  set net [dict get $tie_nets $group]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      $iterm connect $clock_net
    } else {
      $iterm connect $net
    }
  }

  # Keep the gates from repair. Flops and the clock gate stay free, since the
  # tree builder stops on a register it may not touch.
  if {![regexp {_(dff|icg)_} $name]} {
    $inst setDoNotTouch 1
  }
}
foreach {group net} $tie_nets {
  $net setDoNotTouch 1
  [[$net getFirstOutput] getInst] setDoNotTouch 1
}
global_connect
puts "spares: $spare_count cells in [dict size $tie_nets] groups, clocked from [$clock_net getName]"
