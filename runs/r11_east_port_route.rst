==========================================
East-port select registered, full build
==========================================

Run r05 ended 3.1 ps short of setup at SS in the flow's own timing, on input paths from
``out_ready`` into the east port (``out_ready`` to ``u_out_port.out_data[14]``, -45.9 ps after
the clock tree). ``out_ready`` chose between the skid queue and the returning read for all 130
bits of the port register and also fed the register's clock-gate enable, all inside the
410 ps that the 330 ps input budget leaves.

The port register's data select now comes from the queue count alone (``queue_held``). The
register loads only when the port is free, and then the queue is read exactly when it holds a
word, so the select is the same whenever the clock gate passes an edge. ``out_ready`` now reaches
only the gate enable, ``out_valid`` and the pointer counters. The bench's nine runs pass
unchanged.

The whole flow was rebuilt from an empty build folder at commit 10efb26 (``make final
THREADS=6``): synthesis, floorplan, scan, placement, clock tree, global and detailed routing, ECO,
final extraction and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (fe9a434)
     - this run (10efb26)
   * - synthesized cells
     - 190,995
     - 191,006
   * - final cells
     - 220,472
     - 221,195
   * - cell area (um2), utilization
     - 29,740, 67.4%
     - 29,862, 67.6%
   * - SLVT share
     - 19.7%
     - 21.9%
   * - setup WNS at SS (ps)
     - -3.1
     - +8.2
   * - hold WNS at SS and FF (ps)
     - +29.3, +11.0
     - +26.7, +10.2
   * - router violations
     - 0
     - 0
   * - hold buffers (clock tree, routing, ECO)
     - not counted
     - 11,366 (5,603 after the tree, 3,286 after routing, 2,198 in the ECO, the rest in small
       rounds)

The floorplan check passes on the final layout (16 chains, 2,209 to 2,210 flops on ``core_clk``
and 179 on ``apb_pclk``, 33,327 scan flops). The global-route delay correlation is still missed:

.. code-block:: text

   MISS  delay correlation: 200 paths, global route +0.4% on average (-8.8% to +9.6%), 8 beyond 5.0%
   note  slack at global route less extracted slack: -5.0 ps on average

The eight paths beyond 5% end in the transform's twiddle and untwist partial-product registers.
Floorplan to GDS took 12.5 minutes at 6 threads, with a peak of 4.5 GB in detailed routing.
