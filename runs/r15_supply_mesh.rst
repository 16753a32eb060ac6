==========================================
Supply mesh from the rails to the bumps
==========================================

Run r13 read 43% of static drop on VDD and 57% on VSS at the bumps, because the M9 straps were
fed only through the rails between the bump columns (run r14). This run replaces the grid and
rebuilds the block on it, commits aed51a6 to 5bcbae1.

Grid
====

``flow/pbs_core/pdn.tcl`` now builds, from the bottom:

* M1 and M2 rails under every row, as before;
* vertical M7 straps 0.032 um wide (the kit allows 0.032, 0.160 um and wider, and only the
  narrowest fits between two of the top level's tracks), VDD and VSS alternating every
  1.344 um, each on the first of the block's two tracks in a group of three (x = 0.016 + 0.192 k
  um); each rail joins each strap of its net by a single-cut stack;
* horizontal M8 and vertical M9 straps 2 um wide and 1 um apart, each net every 6 um, joined by
  at most 6 x 6 cuts at a pitch of 0.114 um; M7 joins M8 by up to 8 cuts at 0.08 um;
* the macros' M4 supply bars join the M7 straps.

The architecture asks that a strap on M5 to M7 be justified against the routing demand there.
M7 is the lowest layer that crosses the rails and lies under M8, and without it the M8 straps
leave the rails under the other net's straps unconnected (run r14). The straps take 264 of the
block's 3,788 M7 tracks (7%), and the routed signals use 140,800 um of M7, about 15% of the
block's M7 track length.

The generator takes one strap definition a layer in a grid; a second M7 definition (two straps
side by side) was dropped without a message, so the density comes from the pitch alone.

Choosing the pitch
==================

A scratch estimate in the layout tool (uniform power by cell area, 159 mW of cells and the
macros at the specification's figures, the bumps' feed points on M9) compared grids on the placed
block of the old build. It read the old grid at 33.6% on VDD, against 43.2% in sign-off, so it
reads low. Once M7 straps were in, the drop was a local part (rails, single-cut stacks, thin M7
straps: 7.5 mV of 14.3 at a pitch of 5.184 um, read with feed points on every M9 strap) and a
spreading part over the M8 and M9 sheet:

.. list-table::
   :header-rows: 1

   * - M7 pitch of each net
     - worst drop on VDD, estimate
   * - 10.368 um (54 track groups)
     - 20.4 mV (2.9%)
   * - 4.992 um (26 groups)
     - 15.3 mV (2.2%)
   * - 2.688 um (14 groups)
     - 10.3 mV (1.5%)

An odd number of groups would put every second strap on a track of the top level's; the check
below now catches that. 2.688 um was taken. The drop on VSS is higher than on VDD wherever the
mesh is the same, because all four bumps nearest the die's corners are VDD: the worst VSS point
lies in the south-east corner, 38 um east of the last bump column and about 80 um from the
nearest VSS bumps. The flow's committed estimate (``make ir-estimate``, resistances from the RC
table) reads, on the final layout:

.. code-block:: text

   VDD worst_drop_mv 10.3 pct 1.47
   VSS worst_drop_mv 15.5 pct 2.21

and 33.5% and 40.6% on the old final layout. With the sign-off command's sheet resistances in the
scratch estimate (M2 0.832, M7 to M9 0.401 ohm a square), the new grid read 1.64% and 2.51%, so
VSS has little margin under 3% once real activity is counted. Different widths for VDD and VSS on
M8 and M9, which would move margin from VDD to VSS, cannot be built with the generator (one
strap definition a layer).

Layout
======

The whole flow was rebuilt on the new grid, with six threads:

* global route: 230 gcell edges over the adjusted capacity on the first build and 291 after the
  RC table's change (163 on the old grid), all with free tracks;
* first final layout: setup +4.4 ps, hold +10.5 ps at FF, 0 router violations;
* ``check-rc`` then missed on M7 (-12.4% in C) and M6 (+5.5%): the M7 straps raise M7's unit
  capacitance by 14%. The RC table was measured again on this layout (6d8b37c);
* with the new table the flow ended at -15.4 ps setup: the ECO's setup repair reached +5.0 ps
  in its estimate, and its 2,426 hold buffers and their routes took that back. The ECO stage now
  repeats its round once where either check still fails (eff98f9); the second round added 275
  cells and routed 29 nets again.

Final layout of 5bcbae1:

.. code-block:: text

   cells 220228
   setup_wns_slow_ps 4.8
   hold_wns_slow_ps 26.8
   setup_wns_fast_ps 143.5
   hold_wns_fast_ps 10.7
   router_violations 0
   eco_rounds 2

Own checks on it
================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-rc``
     - pass, every layer within 0.9%
   * - ``check-margins``
     - pass: mean gaps +0.5, +8.6, -4.4 and -4.1 ps at placement, clock tree, global and
       detailed route
   * - ``check-flow``
     - pass (setup +4.8 ps, hold +10.7 ps at FF, 0 router violations, shift +3.96 ns)
   * - ``check-floorplan``, ``check-tech``, ``check-route``
     - pass; ``check-tech`` now also counts M7 supply straps: 263, none within a wire and a
       spacing of the top level's tracks (the old grid's via stacks covered 252 of them). One
       strap moved onto a reserved track in a copy of the placed DEF makes it fail
   * - ``check-sources``
     - pass, 162 VDD and 153 VSS feed points regenerated from this layout
   * - ``check-correlation``
     - **miss**: mean -0.4%, 12 of 200 paths beyond 5% (-7.3% to +6.1%)

KLayout deck on six 10 um windows
=================================

Before the sign-off run, the flow's KLayout deck ran on six 10 um windows cut from the new and the
old GDS (logic, the channel between the key banks, a macro row, the east MAC, the west banks, the
south-west corner). Cutting makes markers of its own at the window's edge. The new grid's
windows showed no rule class that the old ones lacked except at the cut edges (via cells cut in
half) and in classes that the sign-off command takes as stock; the M8 width markers of the old
stacks and M7.W.2 are gone. This is a look, not a DRC result; the sign-off command's DRC is.

What followed
=============

The whole sign-off run on this layout is run r16. It read 4.13% on VDD and 3.54% on VSS, worst
at the delay lines' register files: the estimates above took the macros at the specification's
added power alone (4 or 2 mW), while sign-off adds that to their Liberty power (up to 6.9 mW),
339 mW in all. The flow's estimate now counts both (b9fa53f) and reads 4.15% and 3.68% on this
layout. Run r17 adds M7 straps over the macros.
