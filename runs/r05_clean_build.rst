============================================
Clean build of the landed flow, full size
============================================

A fresh checkout at commit fe9a434, built from an empty build folder the way CI builds it:
``make model-test xcheck signoff-function`` and then ``make final check-floorplan check-tech
check-route`` at 8 threads. It is the first layout from the netlist synthesized with the full and
half adders freed (190,995 cells, 33,333 registers, 54,383 um2 with macros), and from the
floorplan with every macro upright.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - sign-off function checks
     - design, bench, coverage and mutants pass
   * - floorplan and technology checks, on the final layout
     - 0 misses (16 chains traced, 245,363 routed signal nets, none above M7, no barred cell,
       only clock cells on the clock trees)
   * - outline at 62% utilization
     - die 362.880 x 259.200 um, core 354.240 x 250.560 um (24,892 um2 of cells, 30,123 um2 of
       macros, 61.98%)
   * - final cells
     - 220,472, 29,740 um2, 67.4% utilization, SLVT 19.7%
   * - setup at SS, the flow's own extraction
     - WNS -3.1 ps, TNS -22.7 ps
   * - hold
     - +29.3 ps at SS, +11.0 ps at FF
   * - router violations
     - 0
   * - run time, floorplan to GDS
     - about 10 minutes at 8 threads, peak 4.6 GB

The setup miss is small and sits on the port paths that the clock-tree stage already named:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from out_ready to u_out_port.out_data[14]$_DFF_P_/D,
   with slack -45.912.

``out_ready`` drives the east port's 128-bit queue select and its clock-gate enables
combinationally, inside a 330 ps input budget. Registering that select and enable is the fix at
the cause; it is an RTL change that was not made before this landing. The sign-off slack check
of r03 passed on the earlier netlist and has not been run on this layout.
