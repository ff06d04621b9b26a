# Database, netlist and extraction of a metal-only change

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_abstracts
read_timing_views {ss tt ff}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set stem $out_dir/6_eco

# Count open nets, antenna faults and loose supply pins
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "metal: unrouted net [$net getName]"
    incr unrouted
  }
}
set report_dir $out_dir/reports
file mkdir $report_dir
set antennas [check_antennas -report_file $report_dir/metal_antennas.rpt]
set checks [open $report_dir/metal_checks.rpt w]
puts $checks "unrouted_nets $unrouted\nantennas $antennas"
close $checks
puts "metal: [exec cat $report_dir/metal_checks.rpt]"

write_db $stem.odb
write_verilog $stem.v

# Time the changed layout on its extraction with the sign-off constraints
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene $stem.spef
}
report_stage_timing metal

# Paths through the spares in use, in each mode, with their worst slack by corner
set spares [get_cells [regsub -all {\s+} [string trim [exec awk {!/^#/ {print $3}} $out_dir/metal_spares.txt]] " "]]
set spare_outputs [get_pins -of_objects $spares -filter "direction == output"]
set table [open $report_dir/metal_paths.rpt w]
puts $table "# mode corner check endpoint slack_ps"
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach check {max min} {
    report_checks -through $spare_outputs -path_delay $check -group_path_count 100 -endpoint_path_count 1 \
      -digits 1 > $report_dir/metal_${mode}_$check.rpt
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      foreach path [find_timing_paths -through $spare_outputs -path_delay $check -scene $scene \
          -group_path_count 100 -endpoint_path_count 1] {
        puts $table [format "%s %s %s %s %.1f" $mode $scene [expr {$check eq "max" ? "setup" : "hold"}] \
          [get_full_name [$path endpoint]] [expr {[$path slack] * 1e12}]]
      }
    }
  }
}
close $table
