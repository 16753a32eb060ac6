=====================================
Release run on the frozen layout
=====================================

This is the whole run for release 1.0: the frozen RTL and outline built from an empty build
folder at the flow's six threads, the views built and committed from that build, then ``make
signoff`` with the sign-off command and every own check. The layout is run r24's: the build
reproduces its final DEF, netlist and SPEF byte for byte.

Build
=====

The build folder was empty at 05:49, when ``make final THREADS=6`` started on d559a76. It reached
the final layout in 20 minutes. Two flow changes followed, and make rebuilt by content only the
stages whose inputs they changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages built again
   * - ed19a60
     - view constraints for each mode at each corner, each from a session that loads its corner
       alone (below)
     - the view constraints
   * - 230e3b7
     - the GDS merge writes no timestamps
     - the GDS and the views
   * - 383b96d
     - the six view SDCs committed from this build
     - none
   * - 8fc1be7, b33d04a, 5c9aa42, 1458ac1
     - ``make signoff`` runs the own checks beside the sign-off command, the view constraint
       check two sessions at a time, and the power report after the command
     - none

``make signoff`` on 1458ac1 therefore built nothing and went straight to the sign-off command.
Every stage of this folder was built by the flow at six threads from the empty folder, with the
inputs that 1458ac1 holds.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
   * - synthesis
     - 149 (CPU)
     - 1.5
   * - floorplan, scan swap, global placement, chains
     - 22, 6, 106, 4
     - 2.5
   * - detailed placement, clock tree
     - 67, 238
     - 4.0
   * - global route, detailed route, ECO
     - 181, 193, 157
     - 4.7
   * - final extraction, GDS merge
     - 57, 57
     - 2.8
   * - timing models (three corners, one session each)
     - 39, 39, 33
     - 1.8
   * - view constraints (two modes, three corners side by side)
     - 421 (``func``), 261 (``shift``)
     - 4.0 each

Reproducibility
---------------

Run r24 built the same layout from the floorplan stage on in a copy of run r23's folder. This
build, from empty, gives the same files:

.. list-table::
   :header-rows: 1

   * - file
     - this build
     - run r24
   * - ``6_final.def``
     - 0b4656a48f0cec02...
     - equal
   * - ``6_final.v``
     - 80ed99e5a878a01d...
     - equal
   * - ``6_final.spef``
     - f0492e1fbc18beeb...
     - equal
   * - ``6_final.gds``
     - b595cf2072dc066d... before 230e3b7
     - differed in 2,178 bytes, all in the date fields of the library and its cells

With the timestamps left out, the GDS merge run twice on the same DEF gave the same file. The
layout picture drawn from this build is byte for byte the committed one.

Views
=====

SHA-256 (first 16 digits) and size of each view from this build. The abstract and the three
Liberty models equal the copies committed from run r24; the six SDCs were committed from this
build (383b96d). Sign-off's ``rebuilt`` check holds all ten committed files equal to these.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``pbs_core.gds``
     - 377,445,322
     - b2e568bb9040ccc5
   * - ``pbs_core.lef``
     - 160,763
     - 6bca85d28d74755f
   * - ``pbs_core.v``
     - 28,490,911
     - 80ed99e5a878a01d
   * - ``pbs_core.spef``
     - 281,182,524
     - f0492e1fbc18beeb
   * - ``pbs_core_slow.lib``
     - 1,497,918
     - ad8302f2f701b892
   * - ``pbs_core_fast.lib``
     - 1,527,863
     - 949867e6949ef731
   * - ``pbs_core_typical.lib``
     - 1,535,135
     - 6a042c74ab0ef5c0
   * - ``pbs_core_func_slow.sdc``
     - 245,640
     - e225561ac841f076
   * - ``pbs_core_func_fast.sdc``
     - 244,932
     - a9ff2afa63717bc4
   * - ``pbs_core_func_typical.sdc``
     - 246,141
     - f81fafb15908f813
   * - ``pbs_core_shift_slow.sdc``
     - 234,724
     - 1d0a19c8ec2db569
   * - ``pbs_core_shift_fast.sdc``
     - 235,764
     - 8d5dc0eb895b21b0
   * - ``pbs_core_shift_typical.sdc``
     - 235,225
     - d0ac13fd27eab079

At six threads the flow rebuilds these views byte for byte: the DEF, netlist and SPEF equal run
r24's from a different starting folder, the GDS repeats without its timestamps, and the models,
abstract and SDCs are written from those by single-threaded sessions.

View constraints at each corner
===============================

On run r24, ``check-view-constraints`` missed in mode ``func`` by 3.53 ps at SS and 2.48 ps at FF,
because one file a mode took as its reference the register nearest the mean clock arrival at
all three corners, about 3.5 ps from the SS mean. Sign-off times each corner alone and takes the
register nearest that corner's mean. The views stage now writes one file a mode and corner, from
an OpenROAD session that loads that corner alone, and the check reads each at its own corner.
On r24's layout the ``func`` files then agreed within 1.60 ps at SS and 0.07 ps at FF. The SS
residual is the macros' clock pins: the plain session counts them into the mean, while the
OpenROAD session that writes the files, like sign-off's timing, leaves them out.

In this run the check read all twelve sessions (six view SDCs and the block's own SDC at each
corner) with no warning or error from a view SDC, and passed. The largest difference of a port
group's worst slack, over setup and hold, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - fast
     - typical
   * - ``func``
     - 1.60
     - 0.07
     - 0.62
   * - ``shift``
     - 0.00
     - 0.00
     - 0.00

The ``view_constraints`` row is gone from the pending list.

Whole sign-off run
==================

``make signoff THREADS=6`` on 1458ac1 at 07:52: ``signoff run signoff/pbs_core.toml -j 6
--record`` with the own checks beside it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  size         2 of 2 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 125 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  structure    6 of 6 items passed, 228 s
   PASS  coverage     4 of 4 items passed, 307 s
           note: 34 points in constant functions, or in code that constants switch off, are not counted
           note: 257 of 919 points left out, in pbs_fft_rom: the generated table holds R[e] for every e, but the twiddle stages form only 127 exponents ((64 / h) n3 (k1 + 2 k2) for h = 64, 16, 4), so 
   PASS  grid         7 of 7 items passed, 455 s
   PASS  placement    4 of 4 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 777 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    7 of 7 items passed, 798 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 3492 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 3559 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 92 of 105673 compare points rest on 20000 random cycles (u_fft.g_lane1.u_lane1.u_untwist.partial[119], u_fft.g_lane1.u_lane1.u_untwist.partial[199], u_fft.g_lane1.u_
   PASS  electrical   13 of 13 items passed, 4641 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4658 s
   PASS  slack        36 of 36 items passed, 4672 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 and 2 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 4675 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 5253 s
   PASS  power        4 of 4 items passed, 5867 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 86609 to 107119 ns of the run's 107828
           note: the power of fakeram_256x128, fakeram7_128x64, fakeregfile_128x64, fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop a
   PASS  mutants      2 of 2 items passed, 6556 s
           note: all: set aside by rule, without proof, and redrawn: 2. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 20 (all): rtl/pbs_clock_gate.sv:8: u_fft.g_lane1.u_lane1.u_delay_128.u_read_gate.clk inverted at pin CLK of u_in_port.g_mask[2].u_tail_gate.u_icg
           note: survivor 21 (all): rtl/pbs_mac.sv:223: bit 0 of 'element[2]' stuck at 1, in the logic of u_mac.acc_read (Yosys's $memrd_v2, pin DATA, bit 0 of 13)
           note: survivor 22 (all): rtl/pbs_out_port.sv:71: '!issue_side' stuck at 1, in the logic of u_out_port.bank_en
           note: survivor 91 (control): rtl/pbs_out_port.sv:164: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_out_port.port_toggle
           note: survivor 92 (control): rtl/pbs_decomposer.sv:366: u_decomposer.stage2_valid stuck at 1 in 'stage2_valid && stage2_word[0]', in the logic of u_decomposer.digit_b_ce
           note: survivor 95 (control): rtl/pbs_in_port.sv:266: '!pop_word' stuck at 1 in 'pop && !pop_word', in the logic of u_in_port.g_mask[1].head_shift
   PASS  drc          3 of 3 items passed, 7720 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 193 of the die's 962 windows; --seed draws others
           note: 204476 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 9736 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 153 points of power.sources
   PASS  exceptions   3 of 3 items passed, 9932 s
   PASS  constrained  19 of 19 items passed, 9933 s
           note: timed by set_max_delay alone, with no port budget: apb_presetn, core_rst_n
   PASS  clocks       16 of 16 items passed, 9933 s
   PASS  sdc          21 of 21 items passed, 9934 s
   PASS  macros       23 of 23 items passed, 9944 s
   PASS  routing      6 of 6 items passed, 13484 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
           note: the design's goal.claimed (1536) is not judged; this run gives 1536
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=27678 bench_workload_start_ns=86609 bench_workload_end_ns=1.0712e+05 bench_ext_product_cycles=1536 bench_step_latency_cycles=3372 bench_product_cycles=1536 synth_cells=1.8969e
   SIGNOFF PASS pbs_core: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass  drop/VDD: 2.4096 % (at most 3), 16.9 mV at u_fft.u_lane0.u_delay_64.g_64x64.u_macro (173.269, 110.64)
   pass  drop/VSS: 2.7203 % (at most 3), 19 mV at clkbuf_leaf_418__036922_ (345.222, 5.94)
   pass  setup/func/SS: 0.01089 ns (at least 0), u_fft.u_cmul_td.y_im[0]$_DFF_P_/QN to u_fft.g_lane1.u_lane1.write_data_128[53]$_DFF_P_/D
   pass  hold/func/FF: 0.010392 ns (at least 0), u_decomposer.g_queue[2].rotated_word[25]$_DFF_P_/QN to u_decomposer.g_queue[3].rotated_word[25]$_DFF_P_/SI
   pass  inside: 0 signal nets have a wire or pin wholly outside the die
   pass  opens: 0 of 250463 signal nets open
   pass  rules: 0 violations
   pass  shorts: 0 shorts
   pass  top_layer: 0 nets above M7
   pass  top_supply_layer: 0 nets above M9

The run took 3 hours 46 minutes (07:52 to 11:38) and passed every check: **SIGNOFF PASS**
with 29 checks passed, and ``make signoff`` ended with status 0. The SDC audits ran until about
9,930 s and held the routing check's last tiles back, which ended it at 13,484 s. The figures
equal those of run r24's physical checks on the same layout: setup +10.9 ps at SS, hold +10.4 ps
at FF, drop 2.41% on VDD and 2.72% on VSS, 342.1 mW at TT with the specification's added macro
power (175.8 mW in the macros). The routing check, the DRC deck (258 rules, on the command's
sampled windows) and LVS (0 opens and shorts) pass on this layout for the first time. Lines are
99.78% and branches 99.13% covered; the mutants are 27 of 30 and 17 of 20, as before. The goals
hold 1,536 cycles a product, 3,372 cycles of step latency and 93,689 um2 of die. The command
wrote its 19 figures to ``runs/signoff.csv``.

Own checks
==========

The own checks ran one after the other beside the command, and the power report after it. Every
one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-sources``
     - the IR feed points written from the final DEF equal the committed ones
   * - ``formal``
     - seven proofs pass (``decomposer_ce``, ``in_port_shift``, ``in_port_tail``,
       ``mask_rules``, ``inverse_spacing``, ``mac_read``, ``out_port_toggle``)
   * - ``check-floorplan``, ``check-tech``
     - 0 misses on the placed and on the final layout
   * - ``check-route``
     - signals on M1 to M7, 0 on the top level's M7 tracks, 0 barred cells
   * - ``check-correlation``
     - pass: 200 paths, -0.2% on average, -1.9% to +2.2%, none beyond 5%
   * - ``check-rc``
     - pass: R within 0.0% on every layer, C within 2.3% (M6)
   * - ``check-margins``
     - pass: mean gaps +5.6, +11.1, -3.3 and -0.8 ps at place, cts, grt and drt
   * - ``check-flow``
     - pass: no constraint that matches nothing, no unconstrained endpoint, 0 router
       violations; flow setup +3.3 ps at SS, hold +10.9 ps at FF
   * - ``equiv``
     - equivalent in both steps, RTL to synthesized netlist (147 s) and that to the final
       netlist (160 s)
   * - ``check-model``
     - 0 misses at three corners; every arc within 1.02 ps, insertion and the skew report within
       0.10 ps
   * - ``check-view-constraints``
     - pass (above)
   * - ``check-abstract``
     - pass in R0 and MY: 1,886 of 1,886 reserved tracks on the top's, no block metal on them
   * - ``xcheck``, ``scan-shift``, ``clock-skew``
     - pass: no control output unknown after reset; 16 chains, 0 misses; ``core_clk`` 36.9 ps
       at SS (328.8 to 365.7 ps), 24.8 at TT, 25.0 at FF, no untimed sink. In the loop these three
       were up to date from the first run on the same build, whose pass files make had kept, so
       they were run again beside the command (08:41 to 08:58) with those files removed
   * - ``power-report``
     - pass, after the command: 342.1 mW, 3.65 W/mm2, drop 2.72%, 11,445 hold buffers, hold at FF
       +10.4 ps

What went wrong on the way
==========================

A first ``make signoff`` started on 5c9aa42 at 06:27. Its loop of own checks ran the power
report before the sign-off command had written the report that it reads, so the report failed
and with it the target. Every other own check in that loop passed (``check-flow``, 16 chains in
``scan-shift``, ``clock-skew``, ``check-model`` and ``check-abstract`` among them). 1458ac1 runs
the report after the command. A ``make -n signoff`` typed to read the new recipe then started
the recipe's line twice more, since make runs a line that calls ``$(MAKE)`` even with ``-n``.
Both extra sign-off commands ended within seconds, with their output not kept, and the
running command went on; the extra loops, whose own makes only printed their commands,
overwrote the own checks' log. The passes above were read from that log before then. The first run was stopped at 1 h 25 min, after it had passed
``lock``, ``rebuilt``, ``size``, ``design``, ``bench``, ``structure``, ``coverage``, ``grid``,
``crossings``, ``equiv``, ``lvs``, ``rtl``, ``gatesim``, ``placement`` and ``power``, and the run
above was started from the same build.

Not checked
===========

* Flat timing with a top level: no top level exists yet. The integration notes give the hold
  margin that the block keeps for it.
* The DRC deck ran on the 193 of the die's 962 windows that the command draws; the others were
  not run.
* Power and IR drop rest on the macros' typical-only views and the specification's added macro
  power, so they are estimates.
* No CI rehearsal of this commit was made (``make ci`` adds ``signoff run --early`` and the
  model's tests to what this run covers).
* The check-abstract placement grid (2.88 um) stands as a literal in the flow's make file, not in
  the block's settings.
