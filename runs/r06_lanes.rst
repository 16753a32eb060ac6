======================================
One transform lane, trial synthesis
======================================

``LANES`` = 1 was built at commit a2165b0 and synthesized at both values with the project's
synthesis script (``make synth LANES=1`` and ``LANES=2``, each into its own folder, 2 threads). The
RTL at two lanes gives the same netlist figures as before the change, cell for cell, since every
one-lane addition sits in a generate block on ``LANES``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES`` = 2 before (09612ef)
     - ``LANES`` = 2 (a2165b0)
     - ``LANES`` = 1 (a2165b0)
   * - cells, macros included
     - 191,006
     - 191,006
     - 137,712
   * - registers
     - 33,333
     - 33,333
     - 29,826
   * - area with macros (um2)
     - 54,382.2
     - 54,382.2
     - 48,095.8
   * - standard-cell area (um2)
     - 24,891
     - 24,891
     - 18,605
   * - macros
     - 40
     - 40
     - 40
   * - clock missed by, synthesis's own layout estimate
     - 149 ps
     - 149 ps
     - 132 ps

.. code-block:: text

   Note: [FLOW-040] 137712 cells, 29826 of them registers, area 48095.8; the clock of 741 ps is
   missed by 132 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The cell count falls by 28%, against the requirements' estimate of about 40%. The arithmetic
halves (the second 256-point lane, one twist lane and two of the four MAC products go), and the
combinational cells fall by 32%. The registers fall by only 11%. The 256-sample line of the serial
cross stage holds 64 of its words in registers, because the four delay-line macros hold 384 of
the 448 words that the 256, 128 and 64 delays need, so the transform keeps 17,185 of its 21,761
registers. The decomposer's prefetch queues grow from eight to sixteen entries a stream (2,765 to
4,822 registers), since eight entries missed a pop for 2,032 of the 2,048 mask values at one lane.

Timing was read from the synthesized netlists only. A timer run without wires at SS puts the
one-lane twist-factor select, the one new mux on a register-to-register path, at -2.8 ps
(``u_fft.u_factors.twist_minus_im3``), against +17.4 ps for the same endpoints at two lanes. In the
same run the existing multiplier paths reach -10.3 ps in the transform and -91.9 ps in the MAC,
which the layout closes at two lanes.

The macro instance paths changed in two places:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - before
     - now
   * - 2
     - ``u_fft.u_lane1.u_delay_128``, ``u_fft.u_lane1.u_delay_64``
     - ``u_fft.g_lane1.u_lane1.u_delay_128``, ``u_fft.g_lane1.u_lane1.u_delay_64``
   * - 1
     - not built
     - ``u_fft.g_first_stage.u_delay_256_head`` (128x64), ``u_fft.g_first_stage.u_delay_256_middle``
       (64x64)

The floorplan still finds all four delay lines by name and master, but its sorted list now puts
lane 1 ahead of lane 0, so the two lanes' delay lines swap sides of their channel. The flow was not
rerun at either value.

The checks that ran pass: the unit benches of the transform (both tables), MAC, write-back,
decomposer (all 2,048 mask values) and sequencer at ``LANES`` = 1 and 2, the bench at both
values (its nine runs at f24beef and its ten runs at e68e709; at one lane the workload reads 3,072
cycles per product and a step latency of 6,700), ``make model-test`` and ``make xcheck``. The four-state reset check was also run at one
lane from a copy of its testbench with the parameter set. Placement, routing, sign-off, the
equivalence check, coverage and mutants were not run at one lane.
