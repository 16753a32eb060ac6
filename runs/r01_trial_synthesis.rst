=================================
Trial synthesis at full size
=================================

The first synthesis of the complete RTL (``LANES`` = 2, SS libraries of LVT, RVT and SLVT,
registers kept as written, same polarity) gave 224,731 cells, 32,110 of them registers, and
56,924 um2 including 30,123 um2 of macros. The plan's estimate was about 85,000 cells and 17,000
to 20,000 um2 of cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``pbs_fft``
     - about 163,000
     - 20,540
   * - ``pbs_mac``
     - about 34,000
     - 2,904
   * - ``pbs_acc_store``
     - 8,624
     - 2,160
   * - ``pbs_decomposer``
     - 6,772
     - 2,765
   * - ``pbs_key_port``
     - 4,703
     - 1,227
   * - other units
     - about 7,300
     -

The unit figures come from synthesis of each unit alone at 740.7 ps; the registers are counted in
the flat netlist. The transform dominates: its multipliers are hand-built radix-4 Booth rows with
carry-save trees at a full 62-bit width, about 5,000 cells for each 32 x 32 product, where a plain
product that synthesis pipelines takes about 2,300. Each lane also keeps its delays of 32 down to
1 samples in 4,032 flip-flops.

``LANES`` = 1 is not built yet, so only the count at two lanes exists. Two lanes stay the setting,
because the throughput goal of 1,536 cycles per product needs them. The multipliers are being
rebuilt for area; the count is within the locked planned size's bar of 1.5 x 170,000 but above the
about 110,000 cells that a whole sign-off run fits on this machine.
