=====================================
Whole sign-off of release 1.2 (ECO 2)
=====================================

This run signs off release 1.2: ``make signoff`` on 3b62464 under ``signoff/pbs_core_eco2.toml``,
on the layout that run r28 built (*Release run of 1.2*). Run r28's whole sign-off had been stopped
before its routing check ended and gave no verdict.

Inputs
======

The build folder was run r28's. ``make signoff`` found every stage current and rebuilt none of
them: the commits after 4a64948 change documents and the JSON report of the ECO's patch step,
and that step writes the same ``eco_patch.tcl`` as before, so the ECO stage's checksums are
unchanged. The final DEF is the one that run r28's ECO 2 wrote (SHA-256 f1a275dae696bd96...),
and the views are those committed in ``views/1.2`` (sign-off's ``rebuilt`` passed on them).

Sign-off
========

``make signoff`` ran the command with ``--record`` at ``-j 6`` from 14:18 to 16:27
(2 h 9 min), with the own checks beside it: **SIGNOFF PASS**, 30 checks passed, and ``antenna``
(the kit has no antenna rules), ``levels``, ``faults`` and ``record`` not applicable. The target
ended with status 0. The routing check took 7,715 s here, against 14,817 s in run r26.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (r26)
   * - setup, SS, mode ``func``
     - +7.3 ps (``u_fft.u_cmul_td.y_im[0]`` to ``u_fft.g_lane1.u_lane1.write_data_128[53]``)
     - +10.0 ps
   * - hold, FF, both modes
     - +5.5 ps (``u_fft.g_lane1.u_lane1.u_stage1.second[1]`` to the scan input of
       ``u_fft.g_lane1.u_lane1.u_delay_128.rdata[61]``)
     - +10.4 ps
   * - output setup, SS, ``func``
     - +25.6 ps (``u_core_reset_sync.held_n`` to ``key_receiver_up``)
     -
   * - IR drop
     - 2.42% VDD, 2.72% VSS (19.1 mV)
     - 2.41% VDD, 2.72% VSS
   * - power on the workload, TT
     - 342.7 mW (175.9 mW in the macros, 5.6 mW leakage)
     - 342.2 mW
   * - cells added, removed, resized, moved
     - 1,105, 557, 0, 0 (goal: at most 1,150 added, none moved)
     - 928, 267, 0, 0
   * - nets routed again
     - 2,963 by sign-off's count (the ECO stage destroyed and routed 1,650; the router also
       rewires neighbours)
     - 1,893
   * - cells synthesized, placed
     - 189,782 and 225,760
     - 188,993 and 225,212
   * - lines and branches, own bench with the extra benches
     - 99.94%, 99.51% (99.6% and 99.0% by the design's own bench alone)
     - 99.93%, 99.50%
   * - mutants
     - 27 of 30, 17 of 20, the same six survivors (19, 20, 21, 91, 92 and 95 in this draw)
     - the same six
   * - ``core_clk`` port skew at SS
     - 17.5 ps (at most 37.0)
     -

The flow's own timing on the same layout read setup +0.5 ps at SS and hold +7.3 ps at FF
(``eco-check-flow``); sign-off reads setup 6.8 ps better and hold 1.8 ps worse. The hold path is
a shift path inside the transform lane; it was not looked into further in this run.

Lines of the log, in the order in which the checks ended (``build/signoff/pbs_core_eco2``):

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 120 s
   PASS  structure    6 of 6 items passed, 151 s
   PASS  design       14 of 14 items passed, 304 s
   PASS  crossings    7 of 7 items passed, 407 s
   PASS  coverage     132 of 132 items passed, 533 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  frozen       7 of 7 items passed, 770 s
   PASS  grid         7 of 7 items passed, 1398 s
   PASS  lvs          7 of 7 items passed, 1498 s
   PASS  placement    4 of 4 items passed, 1563 s
   PASS  rtl          7 of 7 items passed, 1954 s
   PASS  gatesim      24 of 24 items passed, 2207 s
   PASS  electrical   13 of 13 items passed, 2425 s
   PASS  parasitics   3 of 3 items passed, 2435 s
   PASS  slack        36 of 36 items passed, 2447 s
   PASS  corners      11 of 11 items passed, 2452 s
   PASS  power        4 of 4 items passed, 2458 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  drc          3 of 3 items passed, 3882 s
   PASS  exceptions   3 of 3 items passed, 4941 s
   PASS  constrained  19 of 19 items passed, 4942 s
   PASS  clocks       16 of 16 items passed, 4942 s
   PASS  sdc          21 of 21 items passed, 4942 s
   PASS  macros       23 of 23 items passed, 4952 s
   PASS  ir           2 of 2 items passed, 5232 s
   PASS  routing      6 of 6 items passed, 7715 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbs_core_eco2: 30 passed; not applicable: antenna, levels, faults, record

The ``rtl`` check rests 91 of its 105,994 compare points on random cycles (``u_fft``'s untwist
partial sums), as in runs r26 and r28. The ``drc`` deck ran on 193 of the die's 962 windows. The
``frozen`` check found no change of ports, pins, pin order, outline, placement or clock tree beyond
the 557 removed cells and 91 clock-tree entries that the table lists. The routing check found
0 opens of 251,672 signal nets, 0 shorts and 0 rule violations. The figures in
``runs/signoff.csv`` under ``pbs_core_eco2`` were written by this run's ``--record``.

Own checks
==========

Every own check that applies to the ECO's layout ran one after the other beside the command
(``build/eco2/own_checks/own_checks.log``), and each passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco-frozen``
     - the committed ``[frozen]`` table equals the one written from the ECO's cell report (557
       removed cells, 78 added registers)
   * - ``eco-check-sources``
     - the IR feed points equal those of release 1.0
   * - ``eco-xcheck``
     - the four-state reset check on the patched RTL; make found run r28's result current, on
       the same inputs, and did not run it again
   * - ``formal``, ``eco-formal``
     - the seven proofs pass on the release RTL and on the patched RTL
   * - ``eco-own-bench``
     - ``reset_ports`` passes at both lane counts
   * - ``eco-check-floorplan``, ``eco-check-tech``, ``eco-check-route``
     - 0 misses: 16 chains through 33,439 flops, 15 ``core_clk`` chains of 2,217 to 2,218 flops,
       nothing on the top level's M7 tracks
   * - ``eco-check-rc``
     - every layer within 2.7% of OpenRCX (M6 C)
   * - ``eco-check-flow``
     - 0 misses in both modes: SLVT 47,482 of 225,760 cells (21.03%), 0 router violations,
       setup +0.5 ps at SS and hold +7.3 ps at FF
   * - ``eco-equiv``
     - the patched RTL against its synthesized netlist (54 s) and that netlist against the ECO's
       final one (89 s), both proved
   * - ``eco-scan-shift``
     - all 16 chains shift through the ECO's final netlist
   * - ``eco-clock-skew``
     - ``core_clk`` 34.5 ps at SS (331.2 to 365.7 ps), none untimed
   * - ``eco-check-model``
     - the release 1.2 models within 1.14 ps of the layout (``apb_`` setup at SS; tolerance 2 ps)
   * - ``eco-check-view-constraints``
     - the view SDCs give the block's own slack in both modes at the three corners
   * - ``eco-check-abstract``
     - the top level's M7 tracks open in R0 and MY; 1,886 of 1,886 reserved tracks aligned

``make eco-power-report`` read the command's report: 342.7 mW at TT, 3.66 W/mm2, 11,465 hold
buffers.

Release 1.1's views rebuilt
===========================

In the same folder, ``make ECO=eco1 eco-views`` built release 1.1's views from its final layout,
and ``signoff run signoff/pbs_core_eco1.toml --only rebuilt`` (its own output folder) passed on
them: 10 of 10 items equal to ``views/1.1``.

CI rehearsal
============

After the record's first commit (c5e5599, which changes documents and ``runs/signoff.csv``
only), ``.ci/run`` ran on a fresh clone with an empty build folder and an empty HOME, at 16:30:
it passed in 2,091 s (``make ci``), with no miss. It built release 1.0, ECO 1 and ECO 2 again:
the final DEFs of release 1.0 and of ECO 2 have the same SHA-256 as this build folder's
(0b4656a48f0cec02... and f1a275dae696bd96...), so the signed-off layout rebuilds from the
committed files byte for byte.

Not run
=======

- ``check-correlation`` and ``check-margins`` on the ECO's layout, which judge stages that the ECO
  does not run.
- Flat timing with a top level. The block's hold margin at FF is 5.5 ps, at the lower end of the
  4 to 6 ps that flat timing has been seen to lose inside a block on this kit.
- Toggle coverage on the patched RTL, and the DRC deck beyond the windows that the command samples.
