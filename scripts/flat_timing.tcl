# Flat timing across the levels

set platform_dir $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]
set mode $::env(SIGNOFF_MODE)
set revision $::env(REVISION)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
puts "flat_timing: $mode at $corner, $revision revision"

# Read the cells and SRAMs of one corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Link the engine over the partitions' own routed netlists
set engine_dir build/engine/$revision
if {[info exists ::env(ENGINE_DIR)]} {
  set engine_dir $::env(ENGINE_DIR)
}
puts "flat_timing: engine from $engine_dir"
foreach level {slice rebalancer} {
  read_verilog build/$level/$revision/6_eco.v
}
read_verilog $engine_dir/6_eco.v
link_design wcmp_engine

# Annotate the engine's wires, then each partition copy's
read_spef $engine_dir/6_eco.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance build/slice/$revision/6_eco.spef
}
read_spef -path u_rebalancer build/rebalancer/$revision/6_eco.spef

# Time with the engine's constraints on built trees, counting the port
# budgets from the engine's own registers as its sign-off does
set ::clock_tree_built 1
source flow/reference.tcl
read_sdc constraints/engine.sdc
set_propagated_clock [all_clocks]

# Name the level that holds a pin
proc region {pin_name} {
  if {[regexp {^(u_slice[0-3]|u_rebalancer)/} $pin_name -> instance]} {
    return $instance
  }
  return engine
}

# Sum the worst paths by the levels they start and end in
set report [open $out_dir/flat_${mode}_${corner}.rpt w]
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set from [region [get_full_name [get_property $path startpoint]]]
    set to [region [get_full_name [get_property $path endpoint]]]
    set key [expr {$from eq $to ? $to : "$from -> $to"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack endpoint
    puts $report [format "%s %-32s %8.1f ps  %s" $check $key $slack $endpoint]
  }
  set total [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
  puts $report [format "%s %-32s %8.1f ps" $check worst $total]
}

# Give the reference of the port budgets
lassign $::engine_reference(clk) reference_mean reference_pin
puts $report [format "reference clk %s %.1f ps" $corner $reference_mean]

# Give the clock arrival at the registers on the engine's port paths, by level
set port_registers [dict create]
foreach {direction ports} {from {lk*_req_* ld_*} to {lk*_rsp_*}} {
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    set instance [file dirname [get_full_name $pin]]
    if {$instance eq "." || [dict exists $port_registers $instance]} {
      continue
    }
    set clock_pin [get_pins -quiet $instance/CLK]
    if {$clock_pin eq "" || [regexp {^ICG} [get_property [get_cells $instance] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $clock_pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set port_registers $instance [expr {($early + $late) / 2}]
    }
  }
}
set by_level [dict create]
dict for {instance arrival} $port_registers {
  dict lappend by_level [region $instance/CLK] $arrival
}
foreach level [lsort [dict keys $by_level]] {
  set values [dict get $by_level $level]
  puts $report [format "arrival %s %s mean %.1f ps min %.1f ps max %.1f ps registers %d" $level $corner \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $report
puts "flat_timing: [exec cat $out_dir/flat_${mode}_${corner}.rpt]"

# Keep the worst paths whole
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_hold.rpt
