# Rebalancer settings

set design_top wcmp_rebalancer
set macro_masters {fakeram_256x64}
set macro_clock_pins {clk}

# Outline
set die_width 66.096
set die_height 206.28
set core_margins {0.432 0.54 0.432 0.54}

# Monitor keep-out, 30 um square at half the engine's width and a third of
# its height, less the rebalancer's offset in the engine (133.92, 3.78)
set keepout {18.912 55.812 48.912 85.812}

# Monitor access window, the engine's window less the same offset
set window {34.78 60.981 36.936 61.71}

# Macros
set state_pattern *u_member_state.*
set macro_gap 1.056
set macro_halo_x 2.16
set macro_halo_y 1.08
set north_band 10.8

# Pins
set north_pin_layers {M5 M3}

# Power grid
set power_grid pdn_partition.tcl
set routing_top_layer M6

# Placement and routing
set port_buffers 1
set place_density 0.65
set signal_layers M2-M6
set clock_layers M4-M6

# Scan chains by clock, first and last scan port
set scan_ports {clk {0 47}}

# Spare cells, clocked from the main clock's tree
set spare_clock_port clk
