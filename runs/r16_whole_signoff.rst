=========================================
Whole sign-off run on the supply mesh
=========================================

``signoff run signoff/pbs_core.toml -j 6 --record`` ran whole, in both modes at SS, TT and FF, on
the layout of commit 5bcbae1 (the supply mesh of run r15, the RC table measured again on it and
the ECO stage's second round), in a worktree of that commit whose build folder held the flow's
output at six threads. Commits made in it during the run changed only files that the run does
not read (the own proof, flow scripts, notes). It started at 08:43 and ended at 10:55, after 2 hours 12 minutes. The run's own process held
about 14 GB; with its six jobs and other work beside it (the flow of run r17, own checks, and a
CI rehearsal that its memory watch stopped when less than 3 GB was left), the machine's used
memory reached 43.5 GB at most.

A whole run on the old grid (commit 8e3cc9c, four jobs) had been started at 07:21. It was
stopped after 82 minutes, once the new layout was routed, to give its cores to this one. Every
check that had ended in it passed (lock, size, design, placement, structure, grid, crossings,
equivalence, coverage, bench, RTL, LVS, macros, slack, corners, power). IR had not been
judged; on that grid run r13 read 43% and 57%.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL pbs_core (not signed off): 26 passed; failed: drc, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=1.9354e+05 die_area_um2=94451 core_area_um2=89139 cell_area_um2=29922
            wire_length_um=1.5367e+06 power_mw=339.29 period_ns=0.7407 setup_slack_ns=0.010031
            hold_slack_ns=0.00948 timed_endpoints=1.4197e+05 exceptions=20 excepted_endpoints=990

Checks
======

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  structure    6 of 6 items passed, 193 s
   PASS  bench        15 of 15 items passed, 285 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  coverage     4 of 4 items passed, 427 s
   PASS  crossings    7 of 7 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 2507 s
   PASS  electrical   13 of 13 items passed, 2580 s
   PASS  parasitics   3 of 3 items passed, 2592 s
   PASS  slack        36 of 36 items passed, 2605 s
   PASS  corners      11 of 11 items passed, 2610 s
   PASS  power        4 of 4 items passed, 3641 s
   PASS  rtl          7 of 7 items passed, 3697 s
   PASS  gatesim      22 of 22 items passed, 4032 s
   OPEN  ir           0 of 2 items passed, 4288 s
           fail drop/VDD: 4.1311 % (at most 3), 28.9 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro (173.998, 111.744)
           fail drop/VSS: 3.5417 % (at most 3), 24.8 mV at u_fft.g_lane1.u_lane1.u_delay_64.g_64x64.u_macro (147.638, 111.744)
   PASS  macros       23 of 23 items passed, 4484 s
   PASS  mutants      2 of 2 items passed, 5588 s
   PASS  exceptions   3 of 3 items passed, 6445 s
   PASS  constrained  19 of 19 items passed, 6446 s
   PASS  clocks       16 of 16 items passed, 6446 s
   PASS  sdc          21 of 21 items passed, 6448 s
   FAIL  drc          3 of 4 items passed, 6633 s
           fail pending/*: nothing fails under the pending row pbs_core:drc: remove the row
   PASS  routing      6 of 6 items passed, 7893 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pbs_core:record: remove the row

N/A: ``frozen`` (the configuration freezes nothing), ``rebuilt`` (no view listed), ``antenna``
(the kit has no antenna rules).

What the checks found
=====================

* **DRC**: the deck passed on 193 of the die's 962 windows of 10 um; 172,580 markers lie in
  14 rules that stock blocks break too and are not judged. The check failed only because
  ``signoff/pending`` still held the row ``pbs_core:drc`` from run r13, under which nothing
  failed any more. The row is removed.
* **IR drop**: 4.13% on VDD and 3.54% on VSS against 3%, both worst at the delay lines' 64x64
  register files, which draw 8.9 mW each (6.9 mW by their Liberty view and the 2 mW that the
  specification adds) through single-cut stacks from their M4 bars to the M7 straps. The drop
  analysis counts 339 mW in all: 227 mW by the instances' Liberty views on the bench's
  workload and 112 mW added for the 40 macros. The pending row, written for the old grid, gave
  the reason; run r17 answers it with straps over the macros.
* **Power**: 227.3 mW by the instances at TT (64.5 mW in the macros by Liberty), 2.4 W/mm2 of
  die; 3.6 W/mm2 with the macros' added power.
* **Gate-level simulation** passed on the synthesized and the final netlist from every start,
  the first run to end it.
* **Mutants**: the bars pass (set-asides redrawn: 2). Survivors 14, 22, 91 and 94 as in run r07;
  91 now has an own proof (``make formal``) that it changes no output.
* **Bench**: the eleven runs took 44 s together on the loaded machine (note of the bench check).
* **Routing**: the router's own checker, run afresh by tiles of several sizes, and the trace of
  all wires for opens, shorts and wires outside the die passed (1,536,700 um of signal wire).
* **Record**: the run wrote its 19 figures to ``runs/signoff.csv`` (setup slack +10.0 ps, hold
  +9.5 ps, 141,970 timed endpoints) and failed only on the stale pending row
  ``pbs_core:record``, which said that no whole run had ended yet. The row is removed.
* **Timing**: setup +10.0 ps and hold +9.5 ps in sign-off, both modes, SS, TT and FF, against
  +4.8 ps and +10.7 ps in the flow's own report.

So the run failed on two rows of the pending list that had gone stale, and is open on IR drop;
every other check passed.
