# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the scan flops to"
}

# Name the scan twin of a register master
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}${drive}_$flavor
  }
  return ""
}

# Tell a synchronizer's first stage by its name in the synchronizer wrappers.
# The reset tree's assertion synchronizer counts too, although its input is a
# flop of the same clock, because that flop is set asynchronously.
proc first_sync_stage {inst} {
  return [string match -nocase {*sync.first_stage*} [$inst getName]]
}

# Swap every register but synchronizer first stages
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set kept {}
set asynchronous {}
set missing {}
set swapped 0
foreach inst $registers {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[first_sync_stage $inst]} {
    lappend kept $name
    continue
  }
  set twin_master [$db findMaster [scan_twin $master_name]]
  if {$twin_master eq "NULL"} {
    if {[string match DFFASR* $master_name]} {
      lappend asynchronous $name
    } else {
      lappend missing "$name ($master_name)"
    }
    continue
  }

  set scan [odb::dbInst_create $block $twin_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect

# Report what stays plain
puts "scan: $swapped of [llength $registers] registers swapped for scan flops"
puts "scan: [llength $kept] synchronizer first stages kept plain"
foreach name $kept {
  puts "scan:   kept $name"
}

# Asynchronous set or reset has no scan twin in this library, so such a register
# stays plain until the logic gives it a test bypass
puts "scan: [llength $asynchronous] registers with asynchronous set or reset kept plain"
foreach name $asynchronous {
  puts "scan:   kept $name"
}
foreach entry $missing {
  puts "scan:   no scan twin for $entry"
}
if {[llength $missing] > 0} {
  error "[llength $missing] registers have no scan twin"
}
