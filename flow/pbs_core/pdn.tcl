source flow/lib/supplies.tcl
set_voltage_domain -name Core -power VDD -ground VSS

# A mesh from the rails to the bumps, one layer a job:
#   M1, M2  rails under every row;
#   M7      vertical straps, VDD and VSS alternating every 1.344 um, that take the rails'
#           current up at short distance, on the block's own M7 tracks only;
#   M8      horizontal straps that spread it across the bump columns;
#   M9      vertical straps, the block's supply pins, which take the bumps.
# Each net's M8 and M9 straps cover a third of their layer, so that the current of a bump
# spreads over a sheet of about 1.2 ohm a square rather than along single straps and rails.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# M7 tracks come in threes of 0.064 um, and the third of each (x = 0.144 + 0.192 k from the die's
# origin) is the top level's. The kit allows M7 widths of 0.032, 0.160 um and more, and only the
# narrowest fits beside the top's tracks: each strap is one wire on the block's first track of a
# three (x = 0.016 + 0.192 k). Offsets count from the core's lower-left corner, $core_margin
# from the die's, to the strap's centre. The pitch is an even number of track groups, so that
# both nets' straps land on that first track; 14 groups (2.688 um a net) keep the drop through
# the rails, the single-cut stacks and these narrow straps to about a third of the whole.
set m7_step 0.192
set m7_centre0 0.016
set m7_width 0.032
set m7_pitch [expr {14 * $m7_step}]
set m7_first [expr {$m7_centre0 + $m7_step * ceil((2.0 + $core_margin - $m7_centre0) / $m7_step)}]
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -offset [expr {$m7_first - $core_margin}] -starts_with POWER

# M8 and M9: 2 um straps, the widest that the deck allows, 1 um apart, each net every 6 um.
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.0 -starts_with POWER

# Cut pitches keep the via arrays to the deck's spacing (V6 and V7 45 nm, V8 57 nm); the row and
# column limits keep each crossing to a few cuts, far below the straps' own resistance.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M7} -cut_pitch 0.08 -max_columns 1 -min_width_layers {M3 M4 M5 M6}
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.08 -max_rows 8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# Macro supply pins are M4 bars across each macro, one above the other. Every macro stands
# upright, so M7 straps cross its bars and join them directly. A macro draws up to 8.9 mW (a
# 64x64 register file: 6.9 mW by its Liberty view and the 2 mW that the specification adds)
# through single-cut stacks, so over each macro the straps stand on every track group, VDD and
# VSS alternating, snapped to the block's own tracks. Without them the drop at the delay lines'
# register files was 4.1% in sign-off. The macro grid's halo is half the rows' keep-out, so that
# the last rail beside a macro still gets its stacks.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -voltage_domains Core -macro -default \
  -orient {R0 R180 MX MY} -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M7 -width 0.032 -pitch 0.384 -offset 0.1 -snap_to_grid -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.08
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.08 -max_rows 8

# Where the core grid's M7 straps meet a macro grid's, a strap can end inside an M8 strap of its
# net with its V7 cuts running to that end; the deck wants 11 nm of M7 beyond a V7 cut along the
# strap (V7.M7.EN.1, three markers in sign-off before this). Those arrays are removed after the
# grid is built (flow/lib/pdn_trim.tcl).
set pdn_trim_layers {M7 0.011}
