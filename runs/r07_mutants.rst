=====================================
Mutants after the survivors' tests
=====================================

``signoff run signoff/pbs_core.toml --only mutants -j 3`` on a clean export of commit e68e709
(the RTL of 23a4299, one-lane transform committed, the rest of the one-lane work not yet), in
16 minutes. The bench then had ten sign-off runs.

.. list-table::
   :header-rows: 1

   * - draw
     - r04 (a79165f)
     - this run (e68e709)
     - bar
   * - over all modules
     - 26 of 30
     - 28 of 30 (one set aside)
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 952 s
   21,all,caught,test=masks,rtl/pbs_clock_gate.sv:8: ... inverted at pin CLK of u_in_port.g_mask[2].u_tail_gate.u_icg

Changes to the bench
====================

The eight survivors of r04 were worked through at the ports. Two were answered with tests.

The clock of a mask word's second register (survivor 18, the tail of ciphertext 2) was never
exercised, because every case had at most eight steps and so one mask word per ciphertext. The
new ``masks`` case has three ciphertexts and nine steps, so the second mask word waits in that
register. Even then an inverted clock only loads the register half a cycle early, which a bench
that changes its inputs just after the rising edge cannot see. The models now drive the inputs
on the falling edge. The register clocked at that edge then takes the previous word (ciphertext
1's mask word), and ciphertext 2 mismatches from its first east word. This was first shown on a
hand-injected copy and then in the run above. Every other run prints the same log as before.

The core-side take of the register handshake (survivor 107, now 106) also takes a request left
over from before a core reset. The new ``busy_table`` run writes ``TABLE_IM`` while a loaded
ciphertext holds ``STATUS.BUSY`` and crosses each write with a minimum-length core reset, one core
cycle later each time, over 100 cycles. A write whose access phase the reset falls in is refused
either way, so it must end with ``apb_pslverr``. On a hand-injected copy the left-over request is
taken after the reset and the write completes without error at several points of the sweep.

The run fails on the present RTL as well, so it is not yet among the sign-off runs and the
mutant stays a survivor above. In 27 of the 100 writes the core refuses the write because it is
busy, the core reset then falls before the answer reaches the APB side, and the write completes
without ``apb_pslverr``. ``TABLE_INDEX`` moves although nothing was written:

.. code-block:: text

   ERROR TABLE_IM write while BUSY completed without pslverr, core reset 39 cycles after its access phase began
   ...
   ERROR TABLE_IM write while BUSY completed without pslverr, core reset 64 cycles after its access phase began
   BENCH FAIL: 27 errors

The APB side answers with ``core_error``, a register of the core domain that the core reset
clears, after the acknowledge has already crossed. This breaks the interface description's rule
that a write while busy, or one that a core reset cuts, completes with ``apb_pslverr``, and the
retry that ``TABLE_INDEX`` is meant to allow. It is left for the register block.

Remaining survivors
===================

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - 14, ``pbs_fft_csa.sv:59``, bit 4 of ``a & c`` in the imaginary tree of lane 0's first
       twiddle multiplier
     - The exact sum moves by 32 against a rounding step of 2^30, which changes the output only
       when its low 30 bits lie within 32 of the rounding point, about 2^-25 of all operands. The
       bench forms about 1.6e5 such products, so random data does not reach it. A case whose
       A digits are chosen (with mask value 1 every difference but one can be set from the
       accumulator) could place one product in that window. That case is not written.
   * - 22, ``pbs_mac.sv:223``, bit 0 of ``element[2]`` stuck at 1 in the read enables of the
       FFT-domain accumulators
     - The mutated read is that of an odd-half macro, since a lost read of an even-half macro
       would leave stale old sums, which every run sees. It adds a read of that macro at the even
       position before, at the same address. The odd
       element follows in the next cycle and reads again, and the old sum is taken from the
       even macro, so no output uses the extra data. The sign-off rule for unused reads did not
       reach it on this design.
   * - 91, ``pbs_decomposer.sv:366``, ``stage2_valid`` stuck at 1 in the write enable of the B
       digit buffer
     - ``stage2_word`` follows ``pop_word`` by two cycles, and ``pop_word`` runs through the 512
       words of a slot without a gap and then returns to 0. An odd B word therefore stands in
       ``stage2_word`` only while ``stage2_valid`` is 1, so the term never changes the enable.
   * - 94, ``pbs_in_port.sv:220``, ``!pop_word`` stuck at 1 in ``head_shift`` of ciphertext 1
     - The extra shift happens only when the last field of a word is used with no second word
       waiting, so the count falls to 0. The next mask word of that ciphertext loads the head
       from the data, and the sequencer reads ``mask_value`` only at a slot start with
       ``mask_avail`` set.
   * - 106, ``pbs_apb_regs.sv:341``, ``hold_cmd == CMD_CONFIG`` stuck at 1 in ``take``
     - Caught by ``busy_table``, which waits for the register block's fix before it joins the
       sign-off runs.

Two r04 survivors left the draw with their lines. Survivor 22 of r04 (``!issue_side`` stuck at 1
in the east port) adds a read of side 0 for a side-1 word, whose data the port does not select.
Survivor 109 (the frame tag at the cross stage taken every cycle) copies a tag that changes only
on the frame grid, and the next point reads it three cycles into the frame, when it is the same.
Survivor 19 of r04 is survivor 22 here.

Coverage
========

``signoff run signoff/pbs_core.toml --only coverage -j 2`` at the same commit passes in 4 minutes:
lines 99.78% (1,361 of 1,364) and branches 99.12% (453 of 457), with the twiddle table's
unreachable arms excluded as before. Not reached: the unaligned-address arm of the register
decode (only aligned accesses are defined), the default arm of the local write, a ``key_first``
in the middle of a GGSW in the key port, and the saturated arm of the sequencer's gap counter.
None of them got a test here.

What was not checked
====================

The ``busy_table`` run was not part of the measured draw, since the check needs every run to pass
without a mutant. Survivor 14 has no test. The arguments above were reasoned at the ports and in
the RTL, and not proved. ``LANES`` = 1 was not run through the mutants, since the RTL for it is
not complete.
