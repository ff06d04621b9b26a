# Slice constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
set clk_period [dict get {func 671 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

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

# lane ports, south edge
# The engine's budgets (235 ps in, 270 ps out) plus 10 ps for up to 30 um of
# wire between the engine's pins and the slice's own.
set_input_delay {*}$core -max 245 [get_ports lk*_req_*]
set_input_delay {*}$core -min 0 [get_ports lk*_req_*]
set_output_delay {*}$core -max 280 [get_ports lk*_rsp_*]
set_output_delay {*}$core -min 0 [get_ports lk*_rsp_*]

# control bus, status and reset, north edge
# These run register to register between the top and the slice, over up to
# 170 um in one cycle. Into the slice, the hub's register (about 50 ps) and
# 170 um of buffered wire (about 200 ps) take 300 ps with margin, and the
# slice keeps the rest to decode the operation into its registers. Out of the
# slice, the status leaves a port register and the top keeps 400 ps.
set top_side_in 300
set top_side_out 400
set_input_delay {*}$core -max $top_side_in [get_ports {ctl_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {ctl_* rst_n}]
set_output_delay {*}$core -max $top_side_out [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# scan chains
set_input_delay {*}$core -max $top_side_in [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $top_side_out [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
