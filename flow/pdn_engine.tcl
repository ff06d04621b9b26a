# Engine power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the band, strip and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Close M7 straps over the partitions and the band. A partition's current
# enters the middle of each of its M6 supply pins and runs along the pin to
# the nearest M7 strap of its net, at most 1.35 um away.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0

# Wide M8 straps, and M9 straps at their 2 um maximum width in groups under
# each column of their rail's bumps
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
foreach {net column} [list VDD $bump_first_x VSS [expr {$bump_first_x + $bump_pitch / 2.0}]] {
  foreach shift $bump_strap_shifts {
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_pitch \
      -offset [expr {$column + $shift - $core_llx}] -nets $net
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6, whose default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wcmp_slice wcmp_rebalancer} \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
