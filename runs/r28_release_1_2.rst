==============================================
Release run of 1.2: ECO 2 on the 1.1 layout
==============================================

This is the whole run for release 1.2: releases 1.0 and 1.1 built in one build folder that was
empty when the session began, ECO 2 on release 1.1's layout, and ``make signoff`` on 4a64948
under ``signoff/pbs_core_eco2.toml``.

Build
=====

The build folder was empty at 05:12, when ``make eco1`` started on 2aece85 at the flow's six
threads. Release 1.0 and ECO 1 were built in 8 minutes. Release 1.0's final DEF has the SHA-256
of runs r25 and r26 (checked in run r27), and its ten committed views passed ``rebuilt`` under
``signoff/pbs_core.toml``. ECO 1's final DEF, netlist, SPEF and GDS were kept as MD5 sums and
compared after each change of the flow library's ECO scripts: all stayed equal through the last
one, 0a6b821.

ECO 2
=====

The RTL patch went through four versions before the layout closed, each judged at the ECO
stage's timing on extracted wires (slow corner setup WNS, ps):

.. list-table::
   :header-rows: 1

   * - version
     - cells copied
     - before repair
     - after repair
     - cause
   * - key port choosing the half and comparing ``half_want[target]`` in the word's cycle
     - 899
     - -1,230
     - -20.9
     - ``rot_half`` to the key banks' clock gates through the new choice; an FFT path -17.6 ps
       where new cells rerouted its nets
   * - ``need_index`` and ``fill_half`` kept as registers with new next-state logic; the want
       registered twice in the sequencer
     - 737
     - -862
     - -7.8, then -2.4 and -3.1 in two more repair rounds
     - repair buffers in front of the index compare, which the copied compare cones had loaded
   * - gates of release 1.1 reused where a new net has their structure (``ECO_REUSE``)
     - 565
     - -773
     - -17.1
     - the reused compare inverter in the critical path took new loads
   * - next-state logic without the compare (a GGSW's last word is never a word 0), and the tag
       taken from a copy of ``need_index`` a cycle late
     - 549
     - -1,071
     - +1.7
     -

The first whole sign-off started on that layout (07:11) failed ``crossings``: the ports' second
reset stage on the registers' first stage made that first stage feed two flops, and the command
allows one. The run was stopped at 07:25. The ports now take the registers' synchronized reset,
which needs the four output ports as ECO endpoints (``port:NAME`` in the scope, the new cone at
the port buffer's input). A reused gate then drove ``out_valid`` from far away (-188 ps); port
cones are now copied whole (-3.6 ps). The last -3.6 ps was an FFT path whose launching flop had a
new flop's 31 um shift wire on its output (QN 64.8 to 77.4 ps); with ``ECO_SHIFT_BUFFER = held``
every shift wire from a release cell starts at a buffer beside it, and the stage closed:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
   * - changed endpoints (of 692 that differ in structure, 586 proved equal)
     - 106, four of them output ports
   * - registers added and removed
     - 78 and 13
   * - cells added: logic, registers, scan buffers, repair
     - 1,105: 555, 78, 55, 417 (168 gates of release 1.1 reused)
   * - cells removed, resized, moved
     - 557, 0, 0
   * - nets routed again, router violations
     - 1,650, 0
   * - setup WNS at SS before and after repair (ps)
     - -1,138.4 and +0.5 (two repair rounds)
   * - hold WNS at SS and FF (ps)
     - +14.0 and +7.3
   * - SLVT cells (the flow's gate)
     - 47,482 of 225,760 (21.03%)
   * - stage time
     - 146 s, 4.9 GB

The 77 new ``core_clk`` flops and one ``apb_pclk`` flop joined the chains (``reports/
eco_scan_chains.rpt``); chain 7 lost the key port's eleven flops and took sixteen.

Bench
=====

The bench patch (``min_reset``, ``key_order``, ``reset_ports``) was written from the interface
description and run on release 1.1, where each of the three runs fails (``min_reset`` with 6
errors, among them ``TABLE_IM write after both resets (round 1, ...): pslverr``; ``key_order``
with 41 errors from the first word of the batch that each case names; ``reset_ports`` with
``core logic in reset: ... key_credit 1 key_receiver_up 1``), at both lane counts, and on the
patched RTL, where all pass. On the final RTL all fifteen runs pass at two lanes (``tb/run.sh``,
13.7 s without the build), and ``min_reset``, ``core_reset``, ``key_order``, ``reset_ports`` and
``key_errors`` at one lane. ``make eco-own-bench`` runs ``reset_ports`` at both lane counts and
passed in the own checks. ``make eco-formal`` ran the seven own proofs on the patched RTL (the
sequencer's new input ``half_ok`` free in the wrappers), and all passed.

Coverage of the twiddle table
=============================

The exclusion now names the 129 unread case arms, whose list ``scripts/fft_rom_unread.py``
writes from the index formula; it equals the set of arms that a run without the exclusion left
uncovered. Lines and branches, sign-off's ``coverage``:

.. list-table::
   :header-rows: 1

   * - configuration
     - whole module left out (before)
     - 129 arms left out
   * - ``signoff/pbs_core.toml``
     - 99.78%, 99.13% (run r25)
     - 99.80%, 99.32%
   * - ``signoff/pbs_core_eco1.toml``
     - 99.93%, 99.36% (run r26)
     - 99.93%, 99.50%
   * - ``signoff/pbs_core_eco2.toml``
     -
     - passed; figures not recorded in run r28 (99.6% and 99.0% by the design's own bench alone in
       an earlier function run of ECO 2)

Sign-off
========

``make signoff`` started at 08:12 on 4a64948 with the own checks beside it. Lines of the log, in
the order in which the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 123 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  structure    6 of 6 items passed, 233 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  coverage     132 of 132 items passed, 504 s
   PASS  crossings    7 of 7 items passed, 694 s
   PASS  equiv        6 of 6 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  placement    4 of 4 items passed, 1075 s
   PASS  frozen       7 of 7 items passed, 1123 s
   PASS  rtl          7 of 7 items passed, 2580 s
   PASS  lvs          7 of 7 items passed, 2615 s
   PASS  slack        36 of 36 items passed, 3665 s
   PASS  corners      11 of 11 items passed, 3672 s
   PASS  gatesim      24 of 24 items passed, 3845 s
   PASS  power        4 of 4 items passed, 3858 s
   PASS  macros       23 of 23 items passed, 4162 s
   PASS  drc          3 of 3 items passed, 5184 s
   PASS  ir           2 of 2 items passed, 6791 s
   PASS  exceptions   3 of 3 items passed, 6952 s
   PASS  constrained  19 of 19 items passed, 6953 s
   PASS  clocks       16 of 16 items passed, 6954 s
   PASS  sdc          21 of 21 items passed, 6954 s

``electrical`` and ``parasitics`` passed as well. The mutant check's survivors are the six of
runs r25 and r26 (numbered 19, 20, 21, 91, 92 and 95 in this draw). ``rtl`` rests 91 of 105,994
compare points on random cycles, as in run r26. The ``routing`` check was still on its tiles,
with ``levels``, ``goals``, ``faults`` and ``record`` after it, when the session had to stop; the
run was stopped at about 10:55 and gave no verdict and no report, so its slack, drop, power and
coverage figures are not recorded here. Release 1.2 is not signed off.
The whole run was made again on this layout as run r29 (*Whole sign-off of release 1.2*),
which passed.

Own checks
==========

Every own check that applies to the ECO's layout ran beside the command and passed
(``build/eco2/own_checks/own_checks.log``): the frozen table, sources, xcheck on the patched RTL,
``formal`` and ``eco-formal``, ``eco-own-bench``, floorplan, tech, route, RC (every layer within
2.7%), the flow's gate (SLVT 47,482 of 225,760 cells, 21.03%; slack at SS +0.5 ps setup, +7.3 ps
hold at FF), equivalence, scan shift through all 16 chains, clock skew (``core_clk`` 34.5 ps at
SS, 33,839 sinks, none untimed), the timing models, the view constraints and the abstract (R0
and MY).

Not run
=======

- The sign-off command's ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` on this
  layout, and so the whole verdict.
- ``rebuilt`` of release 1.1's views in this folder (release 1.0's passed).
- CI rehearsal; correlation and stage margins on the ECO's layout; flat top-level timing; toggle
  coverage on the patched RTL; DRC beyond the sampled windows.
