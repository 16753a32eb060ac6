=======================================
First route and sign-off timing
=======================================

The whole flow ran at full size from synthesis to the final layout: placement with timing repair
at the stage margin, 16 scan chains stitched by location, the clock trees of ``core_clk`` and
``apb_pclk`` with the macro clock pins hung on the register tree, setup and hold repair at the
slow and fast corners, global and detailed routing on M2 to M7 with one M7 track in three left to
the top level, an ECO round on the extracted routes, fill, extraction and the GDS merge. The run
is the one that commit 56b84a1 describes; its final DEF is the one that ``signoff run --only
slack`` then read.

.. code-block:: text

   [INFO CTS-0901]  Latency 373.4 - 389.5 ps, skew 16.1 ps, largest slew at a register 47.1 ps
   [INFO RSZ-0032] Inserted 4503 hold buffers.
   [INFO GRT-9010] 304 gcell edges exceed the adjusted capacity by 307 tracks; all have free tracks.
   [INFO RSZ-0032] Inserted 2775 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0032] Inserted 2207 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final stage
     - sign-off
   * - setup WNS, SS
     - +6.6 ps
     - +7.6 ps (worst of both modes and three corners)
   * - hold WNS
     - +27.5 ps at SS, +12.0 ps at FF
     - +7.4 ps
   * - router violations
     - 0
     -
   * - cells
     - 257,617 (about 9,500 hold buffers)
     -
   * - SLVT share
     - 13.6%
     -

``signoff run signoff/pbs_core.toml --only slack`` passed 36 of its 37 items; the one that failed
was the pending row for slack itself, which was then removed. It notes that paths touching the
SRAM macros are estimates, because their timing views are typical only (derated by 10%).

Not run on this layout: the other timing checks (clocks, electrical, sdc, constrained,
exceptions), the layout and deck checks, power and IR, equivalence and the gate-level
simulations. A whole sign-off run of a design of this size needs more memory than the machine
has (a run at 90,000 cells took 36 GB), so it waits for the cell count to come down.
