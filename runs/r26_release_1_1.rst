==============================================
Release run of 1.1: ECO 1 on the 1.0 layout
==============================================

This is the whole run for release 1.1: release 1.0 built from an empty build folder at the
flow's six threads, ECO 1 applied to its routed and filled layout, the ECO's views built and
committed, then ``make signoff``, which runs the sign-off command under
``signoff/pbs_core_eco1.toml`` with the own checks that apply to the ECO's layout beside it.

Build
=====

The build folder was empty at 15:16, when ``make final THREADS=6`` started on 1c3da24, the commit
that moved the abstract check's placement grid into the block's settings. It reached release
1.0's GDS in 13 minutes, and the release's final files equal run r25's byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - run r25
   * - ``6_final.def``
     - 0b4656a48f0cec02
     - equal
   * - ``6_final.v``
     - 80ed99e5a878a01d
     - equal
   * - ``6_final.spef``
     - f0492e1fbc18beeb
     - equal
   * - ``6_final.gds``
     - b2e568bb9040ccc5
     - equal

The ECO's steps were then built in the same folder as their commits came, each rebuilt by
content when its inputs changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - built
   * - b83d747
     - the ECO's make targets
     - the patched copy, its synthesis and the patch
   * - e9e1208
     - the RTL patch's events registered and nibble counts (below)
     - the patched copy, its synthesis and the patch
   * - a2bdf2d, 5901158
     - the ECO stage, then its checksums with the block's repair script
     - the ECO stage twice, the second time byte for byte the first
   * - 86506b6
     - the views of release 1.1 committed
     - the ECO's views (``make eco-views``)

``make signoff`` on 86506b6 built nothing and went straight to the sign-off command.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
     - peak memory (GB)
   * - release 1.0: synthesis (CPU), floorplan to final extraction, GDS
     - 142, 681, 52
     - 1.6, 4.7, 1.3
   * - ECO: synthesis of the patched RTL (CPU), patch with its proof
     - 114, about 110
     - 1.5, 1.0
   * - ECO stage, GDS
     - 107 (91 on the first run), 38
     - 4.8, 1.3
   * - ECO views: models (three sessions), view constraints (func, shift)
     - 20, 20, 22; 408, 242
     - 1.8; 4.0, 2.8

The patch
=========

``make eco-patch`` compared 39,141 endpoints of the release's synthesized netlist with the
patched RTL's. Synthesis restructured 17,882 endpoints outside the two changed modules, which
keep their release logic. Inside them 282 differed in structure; the equivalence checker's rounds
found 72 changed and proved the other 210 equal in six rounds (10 s).

.. list-table::
   :header-rows: 1

   * - changed endpoints
     - registers
   * - 32
     - ``apb_prdata``, the bus answer
   * - 32
     - ``core_rdata``, the register channel's held answer
   * - 8
     - ``op_cmd`` (3), ``bus_state`` (2), ``apb_pready``, ``apb_pslverr``, ``op_waiting``

The patch adds 42 registers (the two 16-bit counts, their eight nibble flags and the two
registered events) and copies 686 cells of their cones and of the changed endpoints' cones from
the new netlist, bound to 312 nets of the release layout.

The first RTL patch counted with a plain saturating 16-bit increment. The ECO stage closed on it
at -214.2 ps after repair: synthesis had mapped the increment and its saturation as a ripple of
25 gates from ``key_abandoned_count[1]`` to ``key_abandoned_count[13]`` (745 ps of data path),
and the capture flop sat on a clock leaf 58 ps earlier than the launch. The repair may only size
and buffer the new cones, and no size brings a 25-gate ripple within 741 ps. The patch now
registers the two events at the register block, at the far end of their 270 um wires from the
key port, and counts each field in nibbles with a registered all-ones flag for each, so that the
carry into a nibble is a few gates deep. The counts at the ports are unchanged, and the bench
run ``key_errors`` passes on both patches.

ECO stage
=========

``make eco1`` ran the ECO stage on release 1.0's ``6_final.def`` in 91 s (4.8 GB), and again
after 5901158 in 107 s, with the same final DEF, netlist and SPEF byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
     - sign-off's ``frozen`` check
   * - cells added
     - 928: 686 of logic, 42 registers, 27 shift buffers, 173 of repair
     - 928 (goal: at most 950)
   * - cells removed
     - 267, which drove only the replaced logic
     - 267, under ``except``
   * - start cells moved, resized
     - 0, 0
     - 0, 0 (goal: none moved)
   * - nets routed again
     - 1,411 (1,238 in the first round, 356 in the repair's)
     - 1,893
   * - router violations
     - 0
     -

The frozen check passed all seven items against release 1.0's layout: ports, pins, pin order
and outline unchanged, no start cell moved, and only the 267 removed gates and the 42 added
flops of ``signoff/pbs_core_eco1.frozen.toml`` changed in the placement and the clock tree.

Timing in the flow, on the ECO's extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r25)
     - ECO, first route
     - ECO, after repair
   * - setup, SS
     - +3.3
     - -383.7
     - +3.3
   * - hold, SS
     - +14.0
     - +14.0
     - +14.0
   * - hold, FF
     - +10.9
     - -2.3
     - +10.9

Before repair the worst path ran from ``key_event[0]`` to ``key_count[12]``, 1,013 ps from clock
to data through nine new gates: the cells of the new cones stand where free sites were found
between the released ones, on weak drives and long wires. The repair, held to the new cells and
nets, sized and buffered them, and the worst path after it is the release's own.

The 42 registers joined the ``core_clk`` chains, two or three to a chain, and the chains went
from 2,210 and 2,211 flops to 2,212 and 2,213. Eight of the joins add over 100 um of shift
wire, the longest 368 um, and 19 joins whose new shift wire exceeds ``max_wire_length`` got 27
buffers beside their drivers; every chain passes ``make eco-scan-shift``.


Sign-off
========

``make signoff`` on 86506b6 ran the command with ``--record`` at ``-j 6`` from 16:33 to 20:41
(4 h 8 min): **SIGNOFF PASS**, 30 checks passed, and ``antenna`` (the kit has no
antenna rules), ``levels``, ``faults`` and ``record`` not applicable. The target ended with status 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0 (r25)
   * - setup, SS, mode ``func``
     - +10.0 ps
     - +10.9 ps
   * - hold, FF
     - +10.4 ps
     - +10.4 ps
   * - IR drop
     - 2.41% VDD, 2.72% VSS
     - 2.41% VDD, 2.72% VSS
   * - power on the workload, TT
     - 342.2 mW (176 mW in the macros)
     - 342.1 mW
   * - cells added, removed, resized, moved
     - 928, 267, 0, 0
     -
   * - nets routed again
     - 1,893
     -
   * - routed cells
     - 225,212
     - 224,551
   * - lines and branches, own bench with the extra bench
     - 99.93%, 99.36%
     - 99.78%, 99.13%
   * - mutants
     - 27 of 30, 17 of 20, the same six survivors
     - the same

Lines of the report, in the order in which the checks ended (``build/signoff/pbs_core_eco1``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 174 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  structure    6 of 6 items passed, 346 s
   PASS  coverage     4 of 4 items passed, 379 s
   PASS  grid         7 of 7 items passed, 568 s
   PASS  equiv        6 of 6 items passed, 1098 s
   PASS  frozen       7 of 7 items passed, 1656 s
   PASS  placement    4 of 4 items passed, 2159 s
   PASS  crossings    7 of 7 items passed, 2742 s
   PASS  rtl          7 of 7 items passed, 3686 s
   PASS  lvs          7 of 7 items passed, 4423 s
   PASS  gatesim      24 of 24 items passed, 4427 s
   PASS  power        4 of 4 items passed, 5036 s
   PASS  mutants      2 of 2 items passed, 5263 s
   PASS  electrical   13 of 13 items passed, 5922 s
   PASS  parasitics   3 of 3 items passed, 5940 s
   PASS  slack        36 of 36 items passed, 5953 s
   PASS  corners      11 of 11 items passed, 5956 s
   PASS  ir           2 of 2 items passed, 5996 s
   PASS  drc          3 of 3 items passed, 7467 s
   PASS  macros       23 of 23 items passed, 10294 s
   PASS  exceptions   3 of 3 items passed, 10381 s
   PASS  constrained  19 of 19 items passed, 10382 s
   PASS  clocks       16 of 16 items passed, 10382 s
   PASS  sdc          21 of 21 items passed, 10383 s
   PASS  routing      6 of 6 items passed, 14817 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbs_core_eco1: 30 passed; not applicable: antenna, levels, faults, record

The ``rtl`` check rests 88 of its 105,799 compare points on random cycles (``u_fft``'s untwist
partial sums), as it did 92 of 105,673 on release 1.0. The ``drc`` deck ran on 193 of the die's 962
windows. The ``equiv`` check compared the ECO's final netlist with the patched RTL's synthesized
netlist, whose cones outside the two changed modules synthesis had restructured, and proved it.


Own checks
==========

The own checks that apply to the ECO's layout ran one after the other beside the command, in the
ECO's folder (``build/eco1/own_checks/own_checks.log``), and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco-frozen``
     - the committed ``[frozen]`` table equals the one written from the ECO's cell report
   * - ``eco-check-sources``
     - the IR feed points equal those of release 1.0 (162 on VDD, 153 on VSS)
   * - ``eco-xcheck``
     - the four-state reset check passes on the patched RTL
   * - ``formal``
     - the seven proofs pass (their units are unchanged by the patch)
   * - ``eco-check-floorplan``, ``eco-check-tech``, ``eco-check-route``
     - 0 misses on the ECO's placed and routed layout: 33,372 scan flops with no plain flop
       outside the synchronizers, 15 ``core_clk`` chains of 2,212 to 2,213 flops, nothing on the
       top level's M7 tracks, no barred cell
   * - ``eco-check-rc``
     - every layer within 2.3% of OpenRCX (M6 C)
   * - ``eco-check-flow``
     - 0 misses in both modes at both corners
   * - ``eco-equiv``
     - the patched RTL against its synthesized netlist (124.5 s) and that netlist against the
       ECO's final one (162.9 s), both proved
   * - ``eco-scan-shift``
     - all 16 chains shift through the ECO's final netlist
   * - ``eco-clock-skew``
     - 33,774 sinks, none untimed; ``core_clk`` 35.9 ps at SS (329.9 to 365.9 ps), against
       36.9 ps in release 1.0
   * - ``eco-check-model``
     - the release 1.1 models within 1.13 ps of the ECO's layout (``apb_`` setup at SS)
   * - ``eco-check-view-constraints``
     - the release 1.1 view SDCs within 0.78 ps of the block's own (``out_`` inputs at TT)
   * - ``eco-check-abstract``
     - the top level's M7 tracks open in R0 and MY; 1,886 of 1,886 reserved tracks aligned


Not run
=======


- ``check-correlation`` and ``check-margins`` on the ECO's layout: they judge the global route's
  estimate and the stage margins of a full build, and the ECO stage writes no endpoint or path
  tables. Release 1.0's figures stand for the released cells.
- The bench run ``key_errors`` on the ECO's netlists: sign-off's gate-level check runs the twelve
  release runs there, and the register rests on the equivalence proofs of the final netlist
  against the patched RTL.
- Flat timing with a top level, and the DRC deck beyond the windows that the command samples.
- A CI rehearsal of the head: ``make ci`` now runs release 1.0's and ECO 1's steps in two groups
  side by side, and this landing's CI run is its first whole run.

Release 1.0 rebuilt
-------------------

Release 1.0's views were built again from this build's final layout in a copy of the folder
(``make views``, its view constraints finished one session at a time after the own checks, to
keep memory within the machine's 48 GB beside the command), and all ten equal the files in
``views/1.0`` byte for byte. ``signoff run signoff/pbs_core.toml --only rebuilt`` passed on them
(10 of 10 items).

What went wrong
---------------

- The first RTL patch's counter missed by 214 ps after repair (*The patch*), and the patch was
  changed before the release run.
- A design description with the twelve release runs and ``key_errors`` failed the design check,
  which takes twelve runs at most; ``key_errors`` became an extra bench.
- The first attempt at release 1.0's views beside the command was stopped at 16:49, when the
  machine had 7.7 GB left, and finished later one session at a time.
- A later version of the ECO stage, with up to three repair rounds and a buffer on every new
  shift wire that joins a release net which the repair holds, was tried on the same patch in a
  scratch folder (931 cells added, setup +3.3 ps and hold +10.9 ps in the flow). It is not in
  this release, whose layout was built by the version merged before the run, and it would change
  release 1.1's layout if merged.

