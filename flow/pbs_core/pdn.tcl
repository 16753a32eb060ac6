source flow/lib/supplies.tcl
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2 under M9 straps, and nothing on M3 to M7 but the via stacks from M9 to
# the rails, kept to minimum width and two cuts a row so that they block few signal tracks.
# The block's supply pins are its M9 straps.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# M9 runs across the rails. Its pitch is below the 14 um of rows left between facing macros,
# so that every such channel crosses a strap of each net.
add_pdn_stripe -grid core_grid -layer M9 -width 0.8 -pitch 10.0 -offset 2.5 -starts_with POWER

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -min_width_layers {M3 M4 M5 M6 M7 M8}

# Macro supply pins are M4 bars across each macro, one above the other. Every macro stands
# upright, so the M9 straps cross its bars and join them directly. The macro grid's halo is
# half the rows' keep-out, so that the last rail beside a macro still gets its stacks.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -voltage_domains Core -macro -default \
  -orient {R0 R180 MX MY} -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
