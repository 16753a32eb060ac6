==============================================
Flow gate and equivalence of the final netlist
==============================================

CI now ends the flow with two steps after the final stage. ``make check-flow`` times the final
DEF and SPEF in a session of the router in each mode (``func`` and ``shift``) at the slow and fast
corners and reads that session with the final summary, the router's last violation report and
the stage logs. ``make equiv`` proves ``6_final.v`` equal to the RTL, with the scan outputs taken
off both sides and ``scan_en`` and ``test_mode`` held at 0. CI runs both last, after
``signoff run --early``. Both were run on two layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - origin
     - cells, synthesized and final
     - final setup, hold at SS, hold at FF
   * - A, ``build/flow/pbs_core``
     - flow scripts as at bd80578 to 48fd107 (their checksums in the ``.sum`` files match), on a
       synthesized netlist from an RTL state that matches no commit (nearest 2f5d5a3, which
       differs in ``pbs_fft.sv`` and ``pbs_fft_factors.sv``)
     - 230,047 and 260,471
     - +4.7 ps, +27.7 ps, +10.2 ps
   * - B, copied to ``build/gate/layout_10efb26``
     - the layout of run r11, ``make final`` from an empty build folder at 10efb26 (every input
       checksum matches that commit, whose RTL is also that of 09612ef)
     - 191,006 and 221,195
     - +8.2 ps, +26.7 ps, +10.2 ps

Flow gate
=========

On layout B the gate fails on one item, the same in both modes:

.. code-block:: text

   pass   constraints: 12 logs, 0 lines on a constraint that matches nothing
   MISS   endpoints, func: 3 unconstrained: u_apb_reset_sync.meta_n$_DFF_P_/D, u_core_reset_sync.meta_n$_DFF_P_/D, u_core_reset_sync_ports.meta_n$_DFF_P_/D
   MISS   endpoints, shift: 3 unconstrained: (the same three)
   pass   placement: check_placement: legal
   pass   macros: 40 macros fixed, in legal orientations, inside the core and apart
   pass   supplies: 0 of 750094 supply pins not on VDD or VSS
   pass   routes: 0 of 245942 signal nets without wires
   pass   router violations: 0 in eco_drc.rpt, 0 in final_summary.rpt
   pass   slack, final stage (func): setup_wns_slow_ps +8.2, hold_wns_slow_ps +26.7, setup_wns_fast_ps +153.8, hold_wns_fast_ps +10.2
   pass   slack, extracted, func: setup_wns_slow_ps +8.2, hold_wns_slow_ps +26.7, setup_wns_fast_ps +153.8, hold_wns_fast_ps +10.2
   pass   slack, extracted, shift: setup_wns_slow_ps +3955.8, hold_wns_slow_ps +26.7, setup_wns_fast_ps +3977.9, hold_wns_fast_ps +10.2
   check_flow: 2 misses, 0 listed in signoff/pending

Layout A gives the same result in mode ``func`` (three unconstrained endpoints, 40 macros, 0 of
888,920 supply pins open, 0 of 264,398 nets unrouted, no router violation, slack as its final
summary). Its ``shift`` session was not run.

The three endpoints are the first flops of the reset synchronizers. ``core_rst_n`` and
``apb_presetn`` have a ``set_max_delay`` and no input delay in either SDC, so their paths start
unclocked and the timer counts the synchronizer's D pin as unconstrained, although it times the
path against the maximum delay (+635.5 ps on ``u_core_reset_sync`` in layout A). On a small
case, an input delay on the reset port relative to its clock removed the endpoint from the list. The fix belongs
in both SDCs. Until then ``make ci`` fails at this step, since no pending row can list an
unconstrained endpoint.

The gate was seen to fail on bad inputs, all copies in ``build/gate/demo`` with the sessions of
layout B:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``final_summary.rpt`` with ``setup_wns_slow_ps -3.1``, pending without ``pbs_core:slack``
     - ``MISS slack, final stage (func): negative setup_wns_slow_ps -3.1``, exit 1
   * - the same with ``signoff/pending``
     - ``listed`` with the row's reason, no miss counted
   * - func SDC with ``set_false_path -from [get_ports out_readyy]`` added, in a new session
     - ``MISS constraints`` on the timer's two warnings, that the port is not found and that the
       exception is left with an empty list
   * - ``eco_drc.rpt`` with one short, pending without ``pbs_core:routing``
     - ``MISS router violations: 1 in eco_drc.rpt, 0 in final_summary.rpt``; ``listed`` with
       ``signoff/pending``
   * - the same report with a line of no known form
     - ``MISS unreadable: ... eco_drc.rpt line 4: 'total violations 1'``, exit 1
   * - a session report edited to hold a macro PLACED at R90 (its LEF allows no rotation), an
       illegal placement, an open supply pin and two unrouted nets
     - a miss for each of placement, macros, supplies and routes, exit 1
   * - a session report cut after 8 lines
     - ``MISS unreadable: ... ends before its last line; the session stopped early``, exit 1

Each session takes 35 to 45 s and 2.5 GB at two threads.

Equivalence
===========

.. list-table::
   :header-rows: 1

   * - netlist
     - job
     - result
     - wall time, peak memory
   * - layout B, synthesized (191,006 cells)
     - scan controls held, no reset
     - equivalent (exit 0)
     - 185 s, 4.9 GB
   * - layout B, ``6_final.v``
     - scan controls held, no reset
     - no answer (exit 2): no relation between the registers was found, and the check asked for
       the reset
     - 933 s, 6.0 GB
   * - layout B, ``6_final.v``
     - scan controls held, both resets asserted for 8 cycles
     - no answer (exit 2): the wall budget of 3,600 s ran out with no difference found; the
       first search was dropped after its share of the time and the run started again without it
     - 3,600 s (4,648 s of CPU), 8.2 GB
   * - layout A, ``6_final.v``, against the present RTL
     - scan controls held, no reset
     - stopped after about 330 s without a verdict, to keep within two threads; its RTL is not
       the present one, so no proof was possible
     -

The last run compared 167 outputs and 5,438 macro pins, with 33,457 registers in the reference
and 33,650 in the netlist. ``make equiv`` therefore fails on the routed netlist, and so does
``make ci`` at that step. Taking the design unit by unit, as the check's notes advise for a design
of this size, needs a netlist that keeps the units apart, which the flow does not write; a
larger budget and more threads than the two allowed here were not tried.

Because of the two clocks, every run leaves out the check for glitches on clocks and resets and
for the crossings. An x of the RTL may take any value, since the reference has two. The verdict
lines of the three runs on layout B are kept with the tools' log excerpts.

Not checked
===========

A net whose wires leave one of its pins open is not seen by the gate, which only finds nets
without wires. The session's own finding of an open supply pin, an unplaced macro or an illegal
placement was not tried on a layout that has one; only the script's reading of such lines was.

The pending row ``pbs_core:routing`` stands for the sign-off command's routing check, which has
not run, yet it also lets router violations pass the gate as listed. ``pbs_core:slack`` does the
same for negative slack. ``make signoff`` runs both steps among its own checks; it was not run
here. Layout A was not built from any commit, so its equivalence could not be shown.
