# Engine settings

set design_top wcmp_engine
set macro_masters {}

# Outline, 1.5 to 1, over the partition row and the north strip
set die_width 335.664
set die_height [expr {$die_width / 1.5}]
# The west margin and the rebalancer's west edge hold the monitor window's
# via stacks between the engine's M7 straps and the rebalancer's M5 pairs, so
# they stay put. Each channel and the east margin is a whole number of 0.432 um
# steps, a multiple of the M3 and M5 pitches and of the site, or the slices'
# pins fall off the tracks. The channels keep every partition's west edge
# where the wider partitions of release 1.2 had it.
set core_margins {1.728 0.54 2.592 1.08}
set channel_widths {10.368 10.368 11.232 10.368}

# Eight rows under the partition row for the lane ports' buffers
set south_band 2.16

# Monitor keep-out, 30 um square at half the width and a third of the height
set keepout_centre [list [expr {$die_width / 2.0}] [expr {$die_height / 3.0}]]
set keepout [list \
  [expr {[lindex $keepout_centre 0] - 15.0}] [expr {[lindex $keepout_centre 1] - 15.0}] \
  [expr {[lindex $keepout_centre 0] + 15.0}] [expr {[lindex $keepout_centre 1] + 15.0}]]

# Monitor access window, the one place in the keep-out that is free of
# signals on M5 to M7. It lies under the M9 gap between the bump strap groups
# at 160 and 180 um, between two M7 VSS straps, in a band that both the M6 and
# the M8 straps leave open.
set window {168.7 64.761 170.856 65.49}

# Rows beside the partitions
set macro_halo_x 1.08
set macro_halo_y 1.08

# Pins at the places of the chip's interface, each lane port within reach of
# its slice pin
set port_places [file join $flow_dir engine_ports.txt]
set lane_port_reach 2.16

# Power grid, with VDD and VSS bumps alternating every 20 um
set power_grid pdn_engine.tcl
set bump_pitch 40.0
set bump_first_x 20.0
set bump_strap_width 2.0
set bump_strap_shifts {-6.4 0.0 6.4}
set routing_top_layer M7

# Repair the hold of the slices' request inputs on the routed, extracted
# layout only. Global routes read them 5 to 10 ps worse at FF than the
# extraction does, and repair there put hold cells on inputs that met hold.
set hold_on_extraction {u_slice*/lk*_req_*}

# Repair the hold of the load sample registers after the tree and on the
# extraction, but not on global routes. Repair there added a cell to inputs
# that met hold once routed (release 1.3: ld_member[6] kept 30.9 ps at FF
# against the 10 ps margin), and each cell costs the samples' setup about
# twice its FF delay at SS.
set hold_off_global_routes {u_load_ingress.rb_ld_*/D}

# Setup slack that the ECO stage keeps in hand on extracted wires. The load
# samples' 0 ps minimum budget needs about 50 ps of delay at FF, and at 45 ps
# the repair speeds their port buffers by threshold and size while their
# hold stays over the margin. In the final revision it also takes the paths
# from the rebalancer's outputs into the hub from +16.7 to over 45 ps.
set eco_setup_margin 45

# Placement and routing
set port_buffers 1
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# Scan chains of the top's own flops by clock, first and last scan port
set scan_ports {clk {112 123} pclk {124 125}}

# Spare cells, clocked from the main clock's tree
set spare_clock_port clk

# Clock balance of the partitions against the top's registers, in ps. A
# partition gets the shortest chain that brings its registers' mean no more
# than 20 ps before the top's at SS, where the lane results' setup begins,
# and no more than 12 ps after it at FF, where the 690 request inputs of a
# slice begin to need hold cells in the south band. The stage stops if one stays
# over the tolerance at any corner.
set balance_early 20
set balance_late 12
set balance_tolerance 20
set balance_chains {
  BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
  {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
