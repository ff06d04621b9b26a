# Engine constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
set clk_period [dict get {func 671 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
set test_level [dict get {func 0 shift 1} $mode]
# Functional timing keeps the clock gates under their enables, shift opens them.
set_case_analysis $test_level [get_ports test_mode]
# Functional timing keeps every flop on its data input, shift puts it in its chain.
set_case_analysis $test_level [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budget procedures, which the sign-off session has loaded already
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_HOME)/sdc.tcl
}
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# lookup ports, south edge
set_input_delay {*}$core -max 235 [get_ports lk*_req_*]
set_input_delay {*}$core -min 0 [get_ports lk*_req_*]
set_output_delay {*}$core -max 270 [get_ports lk*_rsp_*]
set_output_delay {*}$core -min 0 [get_ports lk*_rsp_*]

# load samples, north edge
set_input_delay {*}$core -max 370 [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# APB, north edge
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains, 0 to 123 on clk and 124 to 125 on pclk
# The scan ports take 200 ps outside the engine, and the wire to a
# partition's own scan pins takes the next 200 ps of the 400 it allows.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 124} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 200 [get_ports {scan_in[124] scan_in[125]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[124] scan_in[125]}]
set_output_delay {*}$apb -max 200 [get_ports {scan_out[124] scan_out[125]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[124] scan_out[125]}]

# resets
# Both resets are asserted asynchronously and released through synchronizers,
# so they have no budget of their own. Bound their wires to one core cycle
# and let the synchronizers own hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The two clocks are asynchronous and meet only at synchronizers and at data
# that a synchronized handshake holds still. Bound each crossing to one core
# cycle, so that held data has settled before its request is seen.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
