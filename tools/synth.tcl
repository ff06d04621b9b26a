# Synthesis of one level

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# read the slow-corner cells, then the macros
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# bar the platform's weak cells, and every flop but the LVT ones that have a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFF*_R DFF*_SL}

# read the sources
set sources [list $::env(RTL_DIR)/wcmp_pkg.sv]
foreach file [lsort [glob $::env(RTL_DIR)/*.sv]] {
    if {[file tail $file] ne "wcmp_pkg.sv"} {
        lappend sources $file
    }
}
set parameters {}
foreach assignment [split [string trim $::env(PARAMETERS)] ,] {
    lappend parameters -G $assignment
}
read_slang -top $top {*}$parameters {*}$sources
foreach module [split [string trim $::env(BLACKBOXES)] ,] {
    read_rtl -blackbox $module
}

# keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers

# Choices whose arms agree are kept as gates where a four-state run of the
# netlist from power-up would otherwise show x that the RTL does not.
set_design_rules -same_polarity -needed_arms

# Port budgets count from the registers' mean clock arrival, not from the
# clock port, so the estimate must not give inputs the depth of the tree.
# Signals that many registers read get their buffer trees here, so that
# the netlist's own timing can be read before layout repairs it.
set_layout_estimate -figures {latency 0 pin_trees 4}

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC)
synthesize
report_results

# write the netlist and its reports
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 40 -digits 1 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# count cells by kind and threshold voltage
array set count {cells 0 registers 0 latches 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0}
array set area {cells 0 macros 0}
set usage [open $out_dir/cell_usage.txt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number cell_area cell]} {
        continue
    }
    if {$cell eq "cells"} {
        set count(cells) $number
        set area(cells) $cell_area
        continue
    }
    switch -glob $cell {
        DFF* - SDF* { incr count(registers) $number }
        DHL* - DLL* { incr count(latches) $number }
        ICG* { incr count(clock_gates) $number }
    }
    if {![string match *_ASAP7_* $cell]} {
        incr count(macros) $number
        set area(macros) [expr {$area(macros) + $cell_area}]
    }
    foreach {suffix vt} {_L LVT _R RVT _SL SLVT} {
        if {[string match *_ASAP7_75t$suffix $cell]} {
            incr count($vt) $number
        }
    }
}
close $usage

# write the counts
set standard [expr {$count(cells) - $count(macros)}]
set counts [open $out_dir/counts.txt w]
puts $counts "level $::env(LEVEL)"
puts $counts "revision $::env(REVISION)"
foreach key {cells registers latches clock_gates macros LVT RVT SLVT} {
    puts $counts "$key $count($key)"
}
puts $counts [format "slvt_pct %.1f" [expr {100.0 * $count(SLVT) / max($standard, 1)}]]
puts $counts [format "area_um2 %.1f" $area(cells)]
puts $counts [format "macro_area_um2 %.1f" $area(macros)]
puts $counts [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $counts [format "tns_ps %.1f" [total_negative_slack -max]]
set estimate [open $out_dir/estimate.txt]
set slacks [regexp -all -inline {is needed at [-\d.]+, slack ([-\d.]+)} [read $estimate]]
close $estimate
set estimate_slack [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
puts $counts [format "estimate_slack_ps %.1f" $estimate_slack]
close $counts
