===========================================================
ECO 2: configuration after both resets, key order, resets
===========================================================

ECO 2 repairs three defects of release 1.1 as a functional ECO on its routed and filled layout,
which is release 1.0's layout with ECO 1 (``eco/eco1``). It is the change of release 1.2. The RTL,
testbench, scripts and settings of release 1.0 and the patches of ECO 1 stay as they are. Ports,
pins, registers, clocks, modes and constraints do not change.

Change
======

.. list-table::
   :header-rows: 1

   * - defect
     - repair in ``rtl.patch``
   * - after both resets at their minimum lengths, the old ``CTRL`` and ``STEPS`` can stay in
       force in the core, since the copy of the register values after the core reset can be
       launched while ``apb_presetn`` is already low but the APB side's reset has not yet taken
       effect
     - ``pbs_apb_regs``: the core takes no request after its reset until the APB side has run
       five ``apb_pclk`` cycles out of reset, counted from a toggle flop on the APB side through
       a two-stage synchronizer. An APB reset whose pin fell before the core reset ended takes
       effect within four ``apb_pclk`` edges of that end and drops any request launched before
       it, so the copy that the core takes carries the reset values
   * - a GGSW loaded or recorded under one ``STEPS`` value is used by a batch with another
     - ``pbs_sequencer`` gives each half the index that it must hold: BK_r for the half of
       rotation r, and the next rotation's GGSW for the other half, BK_0 after the last rotation
       of a batch and BK_1 (BK_0 while ``STEPS`` is 1) between batches. ``pbs_key_port``
       records each completed half under the index of its word 0 and loads the free half of the
       current rotation first. A slot starts only on a half that holds the index wanted there,
       and a full half that holds another one is emptied once no slot reads it
   * - the ports' gating and the registers take ``core_rst_n`` through synchronizers with first
       stages of their own, which can resolve a cycle apart
     - ``pbs_core``: the four port gates take the registers' synchronized reset, and the ports'
       own synchronizer is removed, so both enter and leave reset on one edge

The interface description gives the repaired rules (*Credits*, *Resets*, *Revisions*).

``tb.patch`` changes the bench: ``min_reset`` applies both resets at their minimum lengths from
``ENABLE`` 1 and a ``STEPS`` other than 630, in both orders and at random phases, checks the
configuration in force afterwards and runs its closing batch with no further reset;
``key_order`` runs the four cases of GGSWs loaded under another ``STEPS`` and the start-up
case; ``reset_ports`` makes the registers' synchronizer resolve the pin a cycle early and checks
that the four port outputs are 0 in every cycle of the core reset. Each fails on release 1.1 and
passes on the patched RTL at both lane counts. ``reset_ports`` forces a flop inside the core,
which the sign-off command's bench does not allow, so it runs as ``make eco-own-bench`` and the
sign-off builds leave it out with ``BENCH_PORTS_ONLY``.

``design.json`` names the patched copy under ``build/eco2/src``, and ``eco.mk`` gives the patches
(ECO 1's and ECO 2's), the start layout (``ECO_BASE``), the changed modules and ports, the runs of
``make eco-own-bench`` and the port names that ``make eco-formal`` gives the own proofs.

Flow
====

``make eco2`` builds release 1.0 and ECO 1 as needed and then runs ECO 2 as ECO 1 ran (see
``eco/eco1/README.rst``, *Flow*), with release 1.1's layout and its patched netlist as the start.
The differences:

- The change removes thirteen registers (the key port's record of the last GGSW loaded and the
  ports' own synchronizer). The ECO stage takes them out with the gates that fed only them and
  joins the scan chains across them.
- Endpoints of the changed modules' macros and clock gates, and the four gated output ports, are
  compared as register inputs are. A port's cone is copied whole, and its port buffer takes it.
- Gates of release 1.1 whose output has the structure of a net of the new cones serve it,
  instead of a copy (``ECO_REUSE``).
- Timing is repaired in up to three rounds while setup or hold fails on the extracted wires.

Release 1.1 has no spare cells either, so this is not a metal-only change. No released cell
moves or changes size.

Results
=======

Run r28 (*Release run of 1.2*, in ``runs/``) built releases 1.0 and 1.1 in an empty folder and
this ECO on release 1.1: 1,105 cells added (555 logic, 78 flops, 55 scan buffers, 417 repair),
557 removed, none resized or moved, 1,650 nets routed again, 0 router violations, setup +0.5 ps
and hold +7.3 ps at FF in the flow's timing. Run r29 (*Whole sign-off of release 1.2*) signed
that layout off under ``signoff/pbs_core_eco2.toml``: SIGNOFF PASS with 30 checks, setup +7.3 ps
at SS, hold +5.5 ps at FF, IR drop 2.72% at most, 342.7 mW at TT, and every own check passed.
