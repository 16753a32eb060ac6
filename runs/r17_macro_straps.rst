=====================================
M7 straps over the macros
=====================================

Run r16 read 4.13% of drop on VDD and 3.54% on VSS, worst at the delay lines' two 64x64 register
files (``u_fft.u_lane0.u_delay_64`` and ``u_fft.g_lane1.u_lane1.u_delay_64``). Each draws 8.9 mW
in the drop analysis, 6.9 mW by its Liberty view on the bench's workload and the 2 mW that the
specification adds, and takes it from its M4 supply bars through single-cut stacks to the M7
straps of the core grid, one of each net every 2.688 um.

Change
======

Commit f37633d gives the macro grid its own M7 straps over each macro, VDD and VSS alternating
every 0.192 um (``-pitch 0.384``), snapped to the routing tracks, which on M7 are the block's own,
and joins them to M8. A scratch estimate (the sign-off's per-instance power of run r16 with the
added macro power, sheet resistances as the sign-off uses them) compared three grids on the
placed block:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on VDD, estimate
   * - mesh of run r16
     - 32.5 mV (sign-off read 28.9 mV)
   * - core M7 straps every 0.768 um of each net, everywhere
     - 17.9 mV
   * - M7 straps over the macros only, every 0.384 um of each net
     - 15.5 mV (VSS 18.2 mV, in the south-east corner's logic)

The last was taken: it adds M7 only where signals merely pass over the macros. Its straps were
checked in the written DEF: all on the block's tracks (x = 0.016 or 0.080 + 0.192 k um), none
of the two nets on one track where they overlap, and ends of different nets on one track at
least 1.03 um apart.

Layout
======

The whole flow ran again at six threads from the same synthesis (build folder of its own):

.. code-block:: text

   global route: 536 gcell edges exceed the adjusted capacity by 537 tracks; all have free tracks
   cells 219465
   setup_wns_slow_ps 2.4
   hold_wns_slow_ps 25.8
   setup_wns_fast_ps 128.7
   hold_wns_fast_ps 10.2
   slvt_pct 18.1
   router_violations 0
   eco_rounds 1

Own checks on it
================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-tech``, ``check-floorplan``, ``check-route``, ``check-flow``, ``check-sources``
     - pass; 3,004 M7 supply strap pieces, none within a wire and a spacing of the top level's
       tracks
   * - ``check-margins``
     - pass: mean gaps +0.2, -4.7, -5.1 and -2.3 ps at placement, clock tree, global and detailed
       route
   * - ``check-correlation``
     - pass: each path timed from its own startpoint (ef3ac92), mean -0.0%, -2.5% to +3.8%, none
       beyond 5%
   * - ``check-rc``
     - **miss**: M7's capacitance is 0.1781 fF/um extracted against 0.1665 in the RC table
       (-6.5%); the other layers are within 2.3%. The straps over the macros raise M7's
       coupling again. The table was not measured again in this pass, because a new table
       moves every stage and the sign-off runs below were made on this layout
   * - ``make ir-estimate`` (b9fa53f, the macros at Liberty and added power)
     - VDD 13.2 mV (1.88%), VSS 16.6 mV (2.37%); on the layout of run r16 the same estimate
       reads 4.15% and 3.68%, against sign-off's 4.13% and 3.54%
   * - ``clock-skew``
     - pass, no untimed sink; ``core_clk`` 370.0 to 400.6 ps at SS (30.6 ps skew), macro clock
       pins 370.6 to 394.8 ps; ``apb_pclk`` 3.3 ps
   * - ``scan-shift``
     - pass, 16 chains shift by their traced length
   * - hold buffers
     - 10,898 in the final DEF (11,206 on the layout of run r16)

CI rehearsal
============

``make ci THREADS=6`` in a fresh worktree of b9fa53f (the grid of f37633d; b9fa53f changes only
the IR estimate's power figures) with an empty build folder and an empty HOME passed in 2,254 s:
model tests, the four-state check, ``make formal``, ``--only lock,design,bench,coverage,mutants``
(bench 46 s beside two sign-off runs, mutants 28 of 30 and 18 of 20 with the same four
survivors), the flow to the final layout, the floorplan, technology and routing checks,
``--early``, the flow's gate (setup +2.4 ps, hold +10.2 ps at FF, shift +3.96 ns, 0 router
violations) and both equivalence proofs (107 s and 156 s). Its final DEF is byte for byte the one
built for this run, so the layout judged below is the one that the commit rebuilds.

Sign-off on this layout
=======================

``signoff run signoff/pbs_core.toml --only grid,power,ir -j 3`` in a worktree of f37633d whose
build folder held this layout, 42 minutes beside other runs:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 312 s
   PASS  power        4 of 4 items passed, 1985 s
   FAIL  ir           2 of 3 items passed, 2525 s
           fail pending/*: nothing fails under the pending row pbs_core:ir: remove the row
   figures: power_mw=338.94

   pass  drop/VDD: 2.3446 % (at most 3), 16.4 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro (173.998, 111.744)
   pass  drop/VSS: 2.9087 % (at most 3), 20.4 mV at clkbuf_leaf_399__036919_ (355.914, 5.94)

Both rails pass; the check failed only on the pending row for the old grid, which is removed.
VSS passes by 0.09 points, in the south-east corner's logic, the place that the estimates
found; the delay lines' register file is now VDD's worst point at 16.4 mV.

``signoff run signoff/pbs_core.toml --only slack,electrical,parasitics,corners,lvs,drc -j 8`` in
the same worktree, 45 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2614 s
   PASS  parasitics   3 of 3 items passed, 2621 s
   PASS  slack        36 of 36 items passed, 2632 s
   PASS  corners      11 of 11 items passed, 2635 s
   FAIL  drc          3 of 4 items passed, 2666 s
           fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (177.04, 163.42) in pbs_core, (174.35, 163.42) in pbs_core, (171.66, 163.42) in pbs_core; stock blocks have none
   PASS  lvs          7 of 7 items passed, 2714 s
   figures: period_ns=0.7407 setup_slack_ns=0.011606 hold_slack_ns=0.009663

Timing passes in both modes at every corner (setup +11.6 ps, hold +9.7 ps). The DRC deck, on
193 of the die's 962 windows, finds one rule that stock blocks do not break. The three markers
stand 2.688 um apart, the core grid's M7 pitch of a net, at y = 163.42 um, at the top edge of
lane 0's 128x64 delay line (163.44 um). There the core grid's M7 straps meet the macro grid's,
and the edge falls inside a VSS M8 strap (163.32 to 165.32 um), so a V7 array under that strap
runs to a strap's end with no M7 beyond its last cut.
In the final DEF, 326 ends of M7 strap pieces (123 on VDD, 203 on VSS) lie inside an M8 strap of
their net, so the unsampled windows hold more such markers. The layout of run r16, whose core
straps ran whole over the macros, had none.

Not built in this pass: ending the straps in the gaps between M8 straps, or keeping the cuts off
their ends. The router's own check (``routing``) was not run on this layout, and no whole run.
The row ``pbs_core:drc`` in ``signoff/pending`` lists the rule.

V7 arrays at strap ends
=======================

Commit 316e0b0 removes, right after the grid is built, every V7 array whose cuts reach within
11 nm of an end of their M7 strap (``flow/lib/pdn_trim.tcl``, named by the block's
``pdn_trim_layers``): 59 of 33,425 arrays. The rest of the layout comes out as before (219,465
cells, setup +2.4 ps, hold +10.2 ps at FF, 0 router violations, the same feed points), and
``check-tech`` and ``check-flow`` pass. Sign-off on it, ``--only drc -j 11`` and
``--only grid,power,ir -j 3`` side by side:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1849 s
           fail pending/*: nothing fails under the pending row pbs_core:drc: remove the row
           note: 197288 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 314 s
   PASS  power        4 of 4 items passed, 2021 s
   PASS  ir           2 of 2 items passed, 2492 s
           drop/VDD 2.3446 % (at most 3), 16.4 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro
           drop/VSS 2.9091 % (at most 3), 20.4 mV at clkbuf_leaf_399__036919_ (355.914, 5.94)

The deck no longer finds V7.M7.EN.1 or any other rule beyond the stock classes; the check failed
only on the pending row written for the markers, which is removed.

The drop stays at 2.34% on VDD and moves to 2.91% (from 2.9087 to 2.9091) on VSS. The router's check and the timing checks were not run again on this layout; its timing in the flow is as before.
