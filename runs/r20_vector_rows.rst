======================================================
Transform rows in vector form and a whole sign-off run
======================================================

The bench's eleven runs took 54 s in the whole run r19, against the specification's 40 s, and
about 90% of that went to the transform's partial-product rows (``pbs_fft_rows``), which formed
each row bit by bit in a loop. Commit f78e607 forms each row from whole vectors instead: the
multiplicand and its double, sign-extended, masked by the select bits. The function is the same
for every input, which a Yosys SAT proof showed again for this record for each of the six
parameter sets that the design uses (multiplicand, multiplier and row widths 33/8/48, 33/16/44,
32/33/62, 34/32/62, 32/33/40 and 34/32/40), comparing the loop of 0fd70cf with the vector form:

.. code-block:: sh

   git show 0fd70cf:rtl/pbs_fft_rows.sv | sed 's/^module pbs_fft_rows/module pbs_fft_rows_loop/' > loop.sv
   yosys -p "read_slang loop.sv rtl/pbs_fft_rows.sv --top pbs_fft_rows_loop --top pbs_fft_rows \
     -G MULTIPLICAND_BITS=33 -G MULTIPLIER_BITS=8 -G WIDTH=48; proc; opt_clean; \
     miter -equiv -flatten -make_assert pbs_fft_rows_loop pbs_fft_rows miter; hierarchy -top miter; \
     sat -verify -prove-asserts miter"

Every set ended ``SUCCESS!``, and a copy of the vector form that inverts a row's sign bit when all
three selects are set failed the proof at 32/33/62. Synthesis maps the new form to another netlist, so the layout was
built again at six threads from an empty build folder on 93befb6, which is f78e607 merged with
the head of r19's records.

Layout
======

.. list-table::
   :header-rows: 1

   * - figure
     - dbf0a7b (run r19)
     - 93befb6
   * - cells, synthesized, besides the macros
     - 193,536
     - 188,524
   * - cells, routed
     - 217,840
     - 216,440
   * - cell area
     - 29,707 um2
     - 29,471 um2
   * - setup at SS, flow
     - +5.5 ps
     - +2.0 ps
   * - hold at FF, flow
     - +10.4 ps
     - +10.4 ps
   * - global route
     - 483 gcell edges over the adjusted capacity
     - 1,638 gcell edges over the adjusted capacity, all with free tracks
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 18.2%
     - 20.0%
   * - ``core_clk`` insertion at SS
     - 334.3 to 365.0 ps, skew 30.7 ps
     - 325.2 to 357.0 ps, skew 31.8 ps

The placement and every later DEF are byte for byte those of the trial build of r19's record.
The global router's edges over the adjusted capacity rose more than threefold. Of the 1,638,
1,485 are over by one track, 139 by two and 14 by three or four, and most lie along the channel
between the key banks and the FFT-domain accumulators (y = 120 to 160 um, x = 160 to 320 um).
Each such edge still has free tracks, and detailed routing ended with 0 violations, so the
floorplan was left as it is.

Own checks on it
================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flow``, ``check-tech``, ``check-floorplan``, ``check-route``
     - pass: 0 unconstrained endpoints in either mode, 0 router violations, setup +2.0 ps,
       hold +10.4 ps at FF, shift +3.96 ns; 16 chains, 33,327 scan flops
   * - ``check-rc``
     - pass on every layer, the largest error M5 C -1.2%
   * - ``check-margins``
     - pass: mean gaps -9.0, +0.3, -5.1 and -4.1 ps at placement, clock tree, global and
       detailed route
   * - ``check-correlation``
     - **miss**: -0.3% on average (-4.1% to +5.0%), 1 of 200 paths beyond 5% (``key_valid`` to
       ``u_key_port.word_data[2]``, 245.2 ps at global route against 233.5 ps extracted,
       +5.01%)
   * - ``clock-skew``
     - pass, no untimed sink; ``core_clk`` 31.8 ps at SS, macro clock pins 325.2 to 355.8 ps
   * - ``scan-shift``
     - pass, 16 chains
   * - ``equiv``
     - equivalent in both proofs (135 s and 181 s)
   * - ``early``
     - pass in both modes
   * - ``make ir-estimate``
     - VDD 13.7 mV (1.96%), VSS 16.0 mV (2.29%)
   * - ``xcheck``, ``formal``, ``model-test``
     - pass: no control output unknown after reset, all five proofs (4 min 33 s), 38 model tests

The correlation miss is one input path, from the ``key_valid`` port, whose global-route delay
is 11.7 ps above the extracted one. It stays in ``signoff/pending`` as ``delay_correlation``.

Whole sign-off run
==================

``signoff run signoff/pbs_core.toml -j 6 --record`` at 93befb6, with the build of this layout.
A CI rehearsal and the project's own checks ran beside it for its first 90 minutes.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  crossings    7 of 7 items passed, 1320 s
   PASS  lvs          7 of 7 items passed, 1544 s
   PASS  rtl          7 of 7 items passed, 3008 s
   PASS  electrical   13 of 13 items passed, 4498 s
   PASS  slack        36 of 36 items passed, 4532 s
   PASS  mutants      2 of 2 items passed, 4698 s
   PASS  gatesim      22 of 22 items passed, 4746 s
   PASS  power        4 of 4 items passed, 5159 s
   PASS  drc          3 of 3 items passed, 7294 s
           note: the deck ran on 193 of the die's 962 windows; --seed draws others
           note: 195779 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  macros       23 of 23 items passed, 9438 s
   PASS  sdc          21 of 21 items passed, 9496 s
   PASS  ir           2 of 2 items passed, 9940 s
   PASS  routing      6 of 6 items passed, 12696 s
   figures: ... power_mw=336.46 period_ns=0.7407 setup_slack_ns=0.004004 hold_slack_ns=0.010038
   SIGNOFF PASS pbs_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass  drop/VDD: 2.4023 % (at most 3), 16.8 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro (173.242, 110.64)
   pass  drop/VSS: 2.6189 % (at most 3), 18.3 mV at clkbuf_leaf_225__036919_ (353.7, 22.14)
   pass  setup/func/SS: 0.004004 ns (at least 0), key_valid to u_key_port.word_data[108]$_DFFE_PP_/D
   pass  hold/func/FF: 0.010038 ns (at least 0), u_decomposer.g_queue[3].rotated_word[4]$_DFF_P_/QN to u_decomposer.g_queue[2].rotated_word[4]$_DFF_P_/SI
   pass  opens: 0 of 242427 signal nets open; rules: 0 violations; shorts: 0

The run took 3 hours 32 minutes and passed every check: **SIGNOFF PASS**, the second of the
block and the first on this RTL. The bench check gave no note on its time, which it gives above
40 s, and the bench's RTL simulation took 14.6 s by the command's own figure; ``make bench``
ran the eleven runs in 10.5 s beside this run. The mutants are the same as in run r19: 29 of 30
and 18 of 20, survivors 22, 91 and 94. Coverage is 99.78% of lines and 99.12% of branches.

Setup slack is +4.0 ps at SS, 7.2 ps less than in run r19, on an input path from ``key_valid``
to the key port's word register. One path of that group is the one that misses the correlation
bar above.
Hold is +10.0 ps at FF, on a scan path. The drop is 2.40% on VDD and 2.62% on VSS, so VSS now
keeps 0.38 points of margin, again at the south-east corner's clock leaves. Power on the
workload at TT is 336.5 mW with the specification's added macro power, about 224 mW by the
instances' Liberty views alone (2.4 W/mm2, 3.6 W/mm2 with the added power). ``make
power-report`` counts 10,481 hold buffers, 961 more than in run r19.

Changes after the run
=====================

The bench and the interface description changed after this run. They passed CI's sign-off steps
(lock, design, bench, coverage, mutants) on 3a09671 and a CI rehearsal of 3d2eb78, not a whole
run:

* the interface description states when a written ``CTRL`` or ``STEPS`` is in force in the core
  (at most (4 + 2m) Ta + 3 Tc after the write, 62.2 ns at the specification's clocks), when
  ``ENABLE`` acts, and the frame grid's phase after a core reset;
* the ``single`` run checks both from the ports: a west word accepted at the first ``core_clk``
  edge past the bound takes the new ``STEPS`` (one edge earlier takes the old value and fails
  with 41 errors), and a third batch checks the two slot starts that ``ENABLE`` allows
  (``PRODUCT_CYCLES`` must be 5,376; with the clear written as 1 the run fails with three
  errors);
* ``make toggle-coverage`` measures toggle coverage of the RTL over the eleven runs: 68.94% of
  227,692 points (the bench description lists the causes of the misses).

``make ci`` in a fresh worktree of 3d2eb78 with an empty build folder and an empty HOME passed in
3,044 s beside this run, and its synthesized netlist, final DEF and final netlist are byte for
byte those judged here.

What was not checked
====================

The whole run judged the bench before the changes above. The ``ENABLE`` check cannot see both
starts late by the same amount, since no document bounds the time from a slot start to a port
event, and it was not run at one lane. One lane was neither placed nor routed again.
