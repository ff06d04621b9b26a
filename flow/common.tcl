# Shared stage setup

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
file mkdir $out_dir

# Load level settings
source [file join $flow_dir $level.tcl]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read technology, cell and macro abstracts
proc read_abstracts {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach variable {SLICE_LEF REB_LEF} {
    if {[info exists ::env($variable)]} {
      read_lef $::env($variable)
    }
  }
}

# Read the timing views of one corner
proc read_timing_views {corner} {
  global platform_dir macro_masters
  set tag [string toupper $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*] {
        read_liberty $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach variable {SLICE_LIB REB_LIB} {
    if {[info exists ::env($variable)]} {
      read_liberty $::env($variable)
    }
  }
}

# Read the constraints, leaving out lines that match a pattern
proc read_constraints {path {drop_pattern {}}} {
  global out_dir
  if {$drop_pattern eq ""} {
    read_sdc $path
    return
  }
  set source [open $path]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text \n] {
    if {![regexp $drop_pattern $line]} {
      lappend kept $line
    }
  }
  set copy [file join $out_dir [file rootname [file tail $path]]_views.sdc]
  set sink [open $copy w]
  puts $sink [join $kept \n]
  close $sink
  read_sdc $copy
}

# Give a master's width and height in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Order ports by name and bus bit
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports along one edge in the given order
proc place_pin_row {ports edge layers start end} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from $start to $end um, [format %.3f $step] um apart"
}
