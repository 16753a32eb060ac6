======================================================================
Flow gate: the router report of a dropped ECO round and the SLVT share
======================================================================

Two checks were added to the flow's gate (``make check-flow``) and run on copies of the final
layouts of release 1.0 and ECO 1, and on edited copies of their reports.

Router report of a dropped round
================================

The ECO stage writes the router's report ``eco_drc.rpt`` in each round. When it takes the second
round back, it puts back the first round's DEF and SPEF, and since 8c53300 also the first round's
report, which it saves as ``eco_round1_drc.rpt``. Before that commit the second round's report
stayed, so the final stage's ``router_violations`` and the gate counted the violations of a layout
that had been thrown away. The gate could not tell, because it never read ``eco_summary.rpt``, and
its summary reader accepted only numbers and ``drt`` as values, so it would have stopped on the
line ``eco_rounds 2 (the second dropped)``.

The reader now takes that line. Where the ECO summary has it, the gate compares ``eco_drc.rpt``
with ``eco_round1_drc.rpt`` byte for byte and counts a miss where they differ. A missing round-1
copy fails the gate as unreadable, and so does a round-1 copy beside a summary without
``eco_rounds``. The router-violation check is unchanged and still reads ``eco_drc.rpt`` and the
final summary.

The functional ECO stage (``flow/lib/eco_functional.tcl``) was read for the same fault. It routes
twice, the patch and then the repair, and the second route writes ``eco_drc.rpt`` over the first.
It takes no route back: the repaired layout is always the one filled and written, and its
``router_violations`` are counted from that last report. It has no such fault and was left as it
is. On ECO 1 its log gives ``1238 nets routed again, 0 router violations`` for the first route and
``repair added 173 cells, 356 nets routed again, 0 router violations`` for the second. Its summary
has no ``eco_rounds``, which the gate reads as a stage that took nothing back.

SLVT share
==========

The requirements allow at most 25% of the cells to be SLVT, and the flow only printed
``slvt_pct`` in its stage summaries. The gate's session in mode ``func``
(``scripts/check_flow.tcl``) now writes ``cells`` and ``slvt_cells`` for the final layout. It counts as ``write_summary`` does,
without macros, taps, fill and decaps, and takes a cell as SLVT by its master's suffix
``_ASAP7_75t_SL``. ``scripts/check_flow.py`` fails when the SLVT cells exceed 25% of the cells,
rounded down to whole cells. The limit is the constant ``SLVT_LIMIT_PCT``. A session without
either figure is unreadable, and a miss can be listed under ``slvt_share``.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - SLVT cells
     - share
     - allowed at 25%
     - ``slvt_pct`` of the final summary
   * - release 1.0
     - 224,551
     - 46,931
     - 20.90%
     - 56,137
     - 20.9
   * - ECO 1 (release 1.1)
     - 225,212
     - 47,095
     - 20.91%
     - 56,303
     - 20.9

A separate count of the DEF's components by master name, without the taps, fillers and decaps,
gave the same two pairs of figures.

Inputs
======

The layouts come from a build of ``make eco1`` at six threads on 8c53300, whose ECO stage ran with
that commit's ``eco.tcl``. Its release ``6_final.def`` has the SHA-256 ``0b4656a48f0cec02`` of
runs r25 and r26, and its ECO stage ran one round (``eco_rounds 1``, 170 nets routed again, no
router violation). The ECO 1 layout has 225,212 cells, as in r26. Every input below is a copy in
``build/gate/demo_r27``, so the build folder was only read.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``release_1.0``
     - the release's ``6_final.def``, ``6_final.spef``, its ten stage logs, ``final_summary.rpt``,
       ``eco_summary.rpt`` and ``eco_drc.rpt`` (empty), and the gate's two sessions on it
   * - ``eco1``
     - the same from ``build/eco1/flow/pbs_core``, with ``eco.log`` as its only stage log
   * - ``dropped/stale``
     - the release's reports and stage logs with ``eco_rounds 2 (the second dropped)`` in
       ``eco_summary.rpt``, a round-1 report of two violations written in the router's format (a
       short on M5 and a spacing fault on M6), and the release's empty ``eco_drc.rpt`` in place
       of a clean second round left behind
   * - ``dropped/missing``
     - as ``stale`` without ``eco_round1_drc.rpt``
   * - ``dropped/restored``
     - as ``stale`` with ``eco_drc.rpt`` a copy of the round-1 report and
       ``router_violations 2`` in ``final_summary.rpt``, as the final stage counts it
   * - ``dropped/pending_routing``
     - ``signoff/pending`` with a row ``pbs_core:routing``
   * - ``slvt_over``
     - the release's reports and sessions with ``slvt_cells 56138`` in ``func.rpt``, one cell
       over the limit
   * - ``synthetic``
     - small hand-written stage folders for the same cases, and also a session without
       ``slvt_cells``, a summary without ``eco_rounds`` beside a round-1 report, and 24,000 SLVT
       cells of 96,000, exactly at the limit

The sessions were run as ``make check-flow`` runs them, with ``STAGE_DIR`` on the copy and the
release's technology folder, at four threads, and ``$PNR`` and ``$SDC_UNMATCHED`` as the make
files set them. Each session took 12 to 16 s and 2.5 GB:

.. code-block:: sh

   GATE=build/gate/demo_r27
   for mode in func shift; do
     TECH_DIR=build/flow/tech BLOCK_DIR=flow/pbs_core STAGE_DIR=$GATE/release_1.0 DESIGN=pbs_core \
     GATE_MODE=$mode GATE_SDC=constraints/pbs_core_$mode.sdc GATE_REPORT=$GATE/release_1.0/$mode.rpt \
     $PNR scripts/check_flow.tcl > $GATE/release_1.0/$mode.log
   done
   python3 scripts/check_flow.py --stage-dir $GATE/dropped/stale --design pbs_core \
     --session $GATE/release_1.0/func.rpt $GATE/release_1.0/shift.rpt \
     --pending signoff/pending --unmatched $SDC_UNMATCHED

ECO 1 was read with ``--logs eco``, as ``make eco-check-flow`` passes it. For the gate as it was
at 8c53300, the sessions were given without the two new lines, which its reader does not know.

Results
=======

On the stale report of a dropped round the gate now fails:

.. code-block:: text

   pass   SLVT share: 46,931 of 224,551 cells SLVT (20.90%), at most 56,137 (25%)
   MISS   router report: eco_rounds 2 (the second dropped), eco_drc.rpt differs from eco_round1_drc.rpt, the kept round's (2 violations in round 1, 0 in eco_drc.rpt)
   pass   router violations: 0 in eco_drc.rpt, 0 in final_summary.rpt
   check_flow: 1 misses, 0 listed in signoff/pending
   check_flow: FAIL

With the round-1 report put back, the report check passes and the violations miss:

.. code-block:: text

   pass   router report: eco_rounds 2 (the second dropped), eco_drc.rpt equals eco_round1_drc.rpt, the kept round's (2 violations in round 1, 2 in eco_drc.rpt)
   MISS   router violations: 2 in eco_drc.rpt, 2 in final_summary.rpt
   check_flow: 1 misses, 0 listed in signoff/pending
   check_flow: FAIL

.. list-table::
   :header-rows: 1

   * - input
     - gate at 8c53300
     - gate with both checks
   * - ``dropped/stale``
     - ``pass router violations: 0 in eco_drc.rpt``, PASS
     - ``MISS router report``, exit 1
   * - ``dropped/missing``
     - PASS
     - ``MISS unreadable: eco_summary.rpt says that the second round was dropped, and
       .../eco_round1_drc.rpt is missing``, exit 1
   * - ``dropped/restored``
     - ``MISS router violations: 2 in eco_drc.rpt, 2 in final_summary.rpt``, exit 1
     - ``pass router report``, the same miss, exit 1
   * - ``dropped/restored`` with ``dropped/pending_routing``
     - ``listed``, PASS
     - ``pass router report``, ``listed``, PASS
   * - ``slvt_over``
     - PASS (no SLVT check)
     - ``MISS SLVT share: 56,138 of 224,551 cells SLVT (25.00%), at most 56,137 (25%)``, exit 1
   * - ``release_1.0``
     - PASS
     - PASS, ``router report: eco_rounds 1``, SLVT 20.90%
   * - ``eco1``
     - PASS
     - PASS, ``router report: no eco_rounds``, SLVT 20.91%

On the synthetic folders the session without ``slvt_cells`` gave ``MISS unreadable: ... func.rpt
has no figure slvt_cells``, the summary without ``eco_rounds`` beside a round-1 report gave ``MISS
unreadable: eco_summary.rpt has no eco_rounds, though eco_round1_drc.rpt shows a second round``,
24,000 of 96,000 passed and 24,001 missed, and ``slvt_share`` in a pending file turned that miss
into ``listed``. On the copies of the two layouts and their edited reports, the gate's other
lines were those of the gate at 8c53300, except where an unreadable input ended it early.

Not checked
===========

No layout has dropped a second ECO round since 8c53300, so the ECO stage's saving and restoring of
the round-1 report has not been seen on a real layout. The dropped cases rest on edited reports
with hand-written violations. ``make check-flow`` itself was not run, since it writes into the
build folder. Its recipe is unchanged, and the sessions and the script were run with the
arguments it passes. Whether the router's report after the functional ECO's second route, which
is incremental, still lists markers that the first route left where the second did not reroute
was not examined, because both routes of ECO 1 ended without a violation. The SLVT count knows
the kit's SLVT cells by their names alone.
