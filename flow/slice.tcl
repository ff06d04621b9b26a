# Slice settings

set design_top wcmp_slice
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_clock_pins {wclk rclk}

# Outline
set die_width 55.728
set die_height 206.28
set core_margins {0.432 0.54 0.432 0.54}

# Macro column
set lane_patterns {*u_lane0.* *u_lane1.*}
set descriptor_pattern *u_desc_*
set macro_gap 0.576
set macro_halo_x 2.16
set macro_halo_y 1.08
set north_band 6.48

# Pins
set south_pin_layers {M5 M3}
set north_pin_layers {M5}

# Power grid
set power_grid pdn_partition.tcl
set routing_top_layer M6

# Placement and routing
set port_buffers 1
set place_density 0.5
set signal_layers M2-M6
set clock_layers M4-M6

# Scan chains by clock, first and last scan port
set scan_ports {clk {0 15}}

# Spare cells, clocked from the main clock's tree
set spare_clock_port clk
