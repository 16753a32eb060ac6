=====================================
RC table and a whole sign-off run
=====================================

Run r17 left M7's unit capacitance 6.5% over the flow's RC table: the M7 straps over the macros
had raised it to 0.1781 fF/um, against 0.1665 measured on the mesh without them. Commit dbf0a7b
takes every signal layer's R and C again from OpenRCX's averages on the layout of 316e0b0, and
the whole flow ran again from the same synthesis at six threads. Its final stage then stopped
on an endpoint table (STA-2204), because a table macro's ``addr_in`` pin has two setup arcs and
gave two paths, so 59a9326 keeps the worst of them. The layout did not change with that fix.

Layout
======

.. list-table::
   :header-rows: 1

   * - figure
     - 316e0b0 (run r17)
     - dbf0a7b
   * - cells, routed
     - 219,465
     - 217,840
   * - setup at SS, flow
     - +2.4 ps
     - +5.5 ps
   * - hold at FF, flow
     - +10.2 ps
     - +10.4 ps
   * - global route
     - 536 gcell edges over the adjusted capacity
     - 483 gcell edges over the adjusted capacity, all with free tracks
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 18.1%
     - 18.2%
   * - ``core_clk`` insertion at SS
     - 370.0 to 400.6 ps
     - 334.3 to 365.0 ps

Own checks on it
================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-rc``
     - pass on every layer: M7 C 0.1787 extracted against 0.1781 (-0.3%), the others within
       0.2%
   * - ``check-flow``, ``check-tech``, ``check-floorplan``, ``check-route``
     - pass: 0 unconstrained endpoints in either mode, 0 router violations, setup +5.5 ps,
       hold +10.4 ps at FF, shift +3.96 ns
   * - ``check-margins``
     - pass: mean gaps -3.0, -5.8, -4.5 and -0.6 ps at placement, clock tree, global and
       detailed route
   * - ``check-correlation``
     - pass: -0.2% on average (-2.4% to +3.0%), none of 200 paths beyond 5%
   * - ``clock-skew``
     - pass, no untimed sink; ``core_clk`` 30.7 ps at SS, macro clock pins 340.2 to 360.1 ps
   * - ``scan-shift``
     - pass, 16 chains, 33,327 scan flops
   * - ``equiv``
     - equivalent in both proofs (119 s and 183 s)
   * - ``make ir-estimate``
     - VDD 13.2 mV (1.88%), VSS 16.7 mV (2.38%)

Whole sign-off run
==================

``signoff run signoff/pbs_core.toml -j 6 --record`` at dbf0a7b, with the build of this layout,
beside other work on the machine. The SDC audits took until 10,989 s and the router's check
(``routing``) ran last.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 341 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 902 s
   PASS  lvs          7 of 7 items passed, 4434 s
   PASS  gatesim      22 of 22 items passed, 4705 s
   PASS  power        4 of 4 items passed, 5156 s
   PASS  electrical   13 of 13 items passed, 6198 s
   PASS  ir           2 of 2 items passed, 6209 s
   PASS  slack        36 of 36 items passed, 6221 s
   PASS  corners      11 of 11 items passed, 6224 s
   PASS  mutants      2 of 2 items passed, 7120 s
   PASS  drc          3 of 3 items passed, 7906 s
           note: the deck ran on 193 of the die's 962 windows; --seed draws others
           note: 195659 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 10984 s
   PASS  sdc          21 of 21 items passed, 10989 s
   PASS  routing      6 of 6 items passed, 14597 s
   figures: ... power_mw=337.86 period_ns=0.7407 setup_slack_ns=0.011232 hold_slack_ns=0.010387
   SIGNOFF PASS pbs_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass  drop/VDD: 2.3431 % (at most 3), 16.4 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro (173.998, 111.744)
   pass  drop/VSS: 2.906 % (at most 3), 20.3 mV at clkbuf_leaf_320__036919_ (357.858, 9.18)
   pass  setup/func/SS: 0.011232 ns, u_fft.u_lane0.u_delay_16.line[15][32]$_DFF_P_/QN to u_fft.u_lane0.u_delay_16.line[0][62]$_DFF_P_/D
   pass  hold/func/FF: 0.010387 ns, u_in_port.g_mask[0].tail[58]$_DFF_P_/QN to u_in_port.g_mask[2].tail[10]$_DFF_P_/SI
   pass  opens: 0 of 241388 signal nets open; rules: 0 violations; shorts: 0

The run took 4 hours 4 minutes. Every check passed: the first **SIGNOFF PASS** of the block. The
rows of ``signoff/pending`` that remain are the project's own items (cell count, mutant
survivors, bench time and an unstated interface timing), which the command does not judge. The
setup slack is +11.2 ps in both modes at SS, and the worst hold is +10.4 ps at FF, on a scan
path. The drop is 2.34% on VDD and 2.91% on VSS, so VSS keeps only 0.09 points of margin, again
in the south-east corner's clock leaves. Power on the workload at TT is 337.9 mW with the
specification's added macro power, about 226 mW by the instances' Liberty views alone, or 2.4
W/mm2 (3.6 W/mm2 with the added power). ``make power-report`` counts 9,520 hold buffers.

Changes after the run
=====================

The bench and the cases changed after this run, and were run in CI's sign-off steps and a CI
rehearsal, not in a whole run:

* ``rot`` carries the crafted product of run r18, which catches survivor 14;
* the bench's start-up loads the tables with ``core_clk`` at 21.3 ns and writes ``STEPS`` and
  ``CTRL`` once the clock is back at speed, since a write can complete before its copy reaches
  the core and a slow clock let the first west word find the old ``STEPS`` (the ``single`` run
  hung at a load period of 30 ns before the change); ``busy_table`` writes the table registers
  while accumulator 0 loads. Together they take 2.0% of the bench's instructions away, and the
  workload's window moves to 86,609 to 107,119 ns;
* ``make formal`` proves survivors 22 and 94 in four more proofs (*Formal checks*, the notes beside the proofs).

``make ci`` in a fresh worktree of 442ce93 with an empty build folder and an empty HOME passed in
2,596 s, with the whole sign-off run above still going: the five own proofs, bench (54 s),
coverage (lines 99.78%, branches 99.13%), mutants (29 of 30; survivors 22, 91 and 94), the
flow, the floorplan, technology and routing checks, ``--early``, the flow's gate and both
equivalence proofs. Its final DEF is byte for byte the one judged above, and the flow's default
is now the six threads that build it (d2534b4).

Bench time
==========

A profile of the bench, built with the sign-off's options, put about 90% of its time in the
transform's partial-product rows (``pbs_fft_rows``), whose rows are formed bit by bit in a loop.
The testbench and the macro models take about 1%. A vector form of that file was proved equal
to it for the six parameter sets that the design uses, and ran the eleven runs in about 12 s,
but it synthesizes to another netlist (188,564 cells against 193,576), so it was not taken into
this layout. In that form each row is the multiplicand, or its double, sign-extended and masked
by the select bits as whole vectors. The flow alone, run on it outside main at six threads, gave
216,440 cells, setup +2.0 ps, hold +10.4 ps at FF and 0 router violations, with 1,638 gcell edges
over the adjusted capacity at global route (483 here); no sign-off check was run on it.

What was not checked
====================

The whole run judged the bench and cases before the changes above; their sign-off figures
(``bench_cycles``, the power window) come from the earlier bench. The weakness found while the
bench's start-up was reworked stays open: the interface description does not say when a written
``STEPS`` or ``CTRL`` is in force in the core (``signoff/pending``).
