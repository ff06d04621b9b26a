# Constraints of the small scan case

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
set clk_period [dict get {func 671 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]

# test controls
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]
