=====================================
Whole sign-off run of the routed block
=====================================

``signoff run signoff/pbs_core.toml -j 2 --record`` ran whole, in both modes at SS, TT and FF,
on the full build of commit 97077d2 (the configuration of b7157cf, which adds only the pending
list and the regenerated IR feed points). The layout was built from an empty build folder by
``make final THREADS=6``: 193,576 synthesized cells, 217,173 after routing, setup +4.6 ps and
hold +11.1 ps at FF in the flow's own timing, 0 router violations. Two parallel jobs kept the
machine's memory at about 34 GB while nothing else ran (42 GB at one moment with a second
sign-off run beside it).

The run had not ended when the session closed: after 3 hours 44 minutes at two jobs, the DRC deck had checked
30 of its 193 windows and the SDC audit of mode ``shift`` was still running, so the run was
stopped and gave no verdict, and ``--record`` wrote nothing. These checks had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 89 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  placement    4 of 4 items passed, 176 s
   PASS  structure    6 of 6 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 1788 s
   PASS  crossings    7 of 7 items passed, 2406 s
   PASS  lvs          7 of 7 items passed, 3377 s
   PASS  grid         7 of 7 items passed, 4021 s
   PASS  rtl          7 of 7 items passed, 4249 s
   PASS  power        4 of 4 items passed, 5405 s
   FAIL  electrical   11 of 13 items passed, 6597 s
   PASS  parasitics   3 of 3 items passed, 6612 s
   PASS  slack        36 of 36 items passed, 6625 s
   PASS  corners      11 of 11 items passed, 6628 s
   FAIL  ir           0 of 2 items passed, 7012 s
   PASS  bench        15 of 15 items passed, 7047 s
   PASS  coverage     4 of 4 items passed, 7659 s
   PASS  macros       23 of 23 items passed, 9636 s
           fail slew/func/SS: 31 pins over; worst clkgate_enable5/A 0.4166 ns (at most 0.32), clkgate_enable13/A 0.4104 ns (at most 0.32)
           fail slew/shift/SS: 31 pins over; worst clkgate_enable5/A 0.4166 ns (at most 0.32), clkgate_enable13/A 0.4104 ns (at most 0.32)
           fail drop/VDD: 43.214 % (at most 3), 303 mV at u_fft.g_lane1.u_lane1.u_delay_128.g_128x64.u_macro (147.638, 146.784)
           fail drop/VSS: 56.803 % (at most 3), 398 mV at u_fft.g_lane1.u_lane1.u_delay_128.g_128x64.u_macro (147.638, 146.4)

The sign-off timing reports give setup +4.0 ps (func, SS), +94.4 ps (TT) and +140.9 ps (FF), and
hold +26.7 ps (SS), +18.4 ps (TT) and +10.6 ps (FF); shift mode has 3.96 ns of setup slack at SS
and the same hold figures. 

Not ended, with what their logs showed when the run was stopped:

* ``gatesim``: every gate-level run that had ended passed, 37 on the synthesized netlist and 36
  on the final one, and the check had not judged them.
* ``mutants``: six mutant runs had started.
* ``drc``: 30 of 193 windows. A second run of the DRC check alone (``--only drc -j 6``) on the
  same layout had reached 70 windows when it was stopped too. Those windows hold 84,100 markers,
  most of them in V5.M6.AUX.2, M4.S.5, M8.W.2, M5.S.5, LIG.S.4-5 and the V4 and V7 via classes.
  Whether a class lies beyond a stock block's is the check's judgement, which it had not made.
* ``routing``: the router's rule check ran tile by tile and had not ended.
* ``clocks``, ``sdc``, ``constrained``, ``exceptions``: the SDC audit of mode ``func`` at SS had
  ended after 68 minutes; that of mode ``shift`` was running.
* ``goals`` and ``record`` come at the end of a run and were not reached.

The next whole run needs the whole session's first hours, or more parallel jobs once the
machine is otherwise idle, since the DRC deck alone takes about 80 minutes at six jobs.

Misses and their causes
=======================

Static IR drop (``ir``) is 43% on VDD and 57% on VSS against 3%. The grid has no layer that
crosses its M9 straps, so the straps between the bump columns are fed only through the rails.
Run r14 gives the cause and why an M8 mesh over the present stacks could not be built. The
figure stands, listed in ``signoff/pending``.

Slew (``electrical``) was over the 320 ps limit at 31 pins at SS in both modes, up to 417 ps at
``clkgate_enable5/A``. All lie on the nets of the scan controls (``test_mode`` and ``scan_en``)
to the clock gates' test enables. The modes hold these ports constant by case analysis, so the
flow's timer reported no slew on them and its repair left them alone, while sign-off judges them.
Commit 8e3cc9c lifts that case analysis for the ECO's design repair and for the final report. The
rebuilt layout has no slew violation in the flow's report, with setup +4.5 ps and hold +11.1 ps
at FF. On it, ``signoff run --only electrical,slack -j 2`` passes, in 50 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3008 s
   PASS  slack        36 of 36 items passed, 3016 s
   figures: period_ns=0.7407 setup_slack_ns=0.003889 hold_slack_ns=0.010584

Own checks on the same layout
=============================

The project's own checks ran on the same build (``make`` targets in its checkout, two threads).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR feed points against the final straps (``check-sources``)
     - pass
   * - four-state reset check (``xcheck``)
     - pass
   * - floorplan, scan chains, technology, routing layers (``check-floorplan``, ``check-tech``,
       ``check-route``)
     - pass, 0 misses; 16 chains (2,209 to 2,210 flops on ``core_clk``, 179 on ``apb_pclk``)
   * - global-route delay of the 200 worst paths (``check-correlation``)
     - **miss**: mean -0.3%, 10 paths beyond 5% (-9.4% to +10.5%), all in transform and MAC
       datapath registers
   * - unit R and C of M2 to M7 against OpenRCX (``check-rc``)
     - pass, every layer within 2.0%
   * - stage margins against extracted slack (``check-margins``)
     - pass: mean gaps -1.6, -4.7, -3.8 and -0.2 ps at placement, clock tree, global and
       detailed route
   * - flow gate (``check-flow``)
     - pass: no unconstrained endpoint or unmatched constraint, 40 legal macros, every supply
       pin connected, every net routed, 0 router violations, slack met in both modes at both
       corners
   * - equivalence of the final netlist with the RTL (``equiv``)
     - pass, through the synthesized netlist in two proofs (run r12), 246 s
   * - scan shift through every chain (``scan-shift``)
     - pass, 16 chains shift by their traced length with the expected inversion
   * - clock insertion and skew (``clock-skew``)
     - pass, no untimed sink; ``core_clk`` 325.8 to 372.4 ps at SS (46.5 ps skew), macro clock
       pins 325.8 to 362.0 ps; ``apb_pclk`` 2.8 ps skew
   * - power and hold buffers (``power-report``)
     - not run, since the sign-off run wrote no report; from the power check's instance table:
       223 mW (64 mW macros, 6 mW leakage), 2.4 W/mm2; 9,433 hold buffers in the final DEF

Review findings R10 and R11
===========================

R10: with the macros' clocks gated by their access enables, the block takes 223 mW on the
sustained workload at TT, 2.4 W/mm2, and the drop fed at the bumps is far over the limit (run
r14). R11: the build holds 9,433 hold buffers (4,068 after the clock tree, 2,766 in the ECO, the
rest after global and detailed routing), fewer than the 18,000 to 26,000 that the review
estimated, with hold at +10.6 ps at FF in sign-off.

CI
==

``make ci THREADS=3`` in a fresh checkout of 7d57afe with an empty build folder passed in 57
minutes: model tests, the four-state check, ``signoff run --only lock,design,bench,coverage,mutants``
(bench 11 runs in 36 s, 99.8% of lines and 99.1% of branches, mutants 28 of 30 and 18 of 20),
the flow to the final layout (the same figures as the build above), the floorplan, technology
and routing checks, ``--early`` (lock, placement, exceptions, constrained and sdc pass), the
flow's gate and the equivalence check. On the layout of 8e3cc9c, ``make check-flow equiv`` passes
again (both proofs exit 0, 121 s and 181 s at four threads). CI itself was not run on 8e3cc9c.
