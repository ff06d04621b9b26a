# Engine constraints for the hand-off view check's bad views
current_design wcmp_engine
create_clock -name clk -period 671.0000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_load -pin_load 10.0000 [get_ports {lk00_rsp_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {lk00_req_valid}]
set_input_delay 235.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {lk00_req_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {ld_valid}]
set_input_delay 370.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {ld_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {lk00_rsp_valid}]
set_output_delay 270.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {lk00_rsp_valid}]
