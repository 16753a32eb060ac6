=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
each hunting one class of fault: ordinary operation, limits and mode changes, and budgets. A second
reading of the plan against the requirements added cases S1 to S5. The table keeps each failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs
are the ``+test=NAME`` entries of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Mask value 2: the unrotated word n and the rotated word n - 2 lie in one single-port bank in
       252 of 256 cycles, so a slot would grow to about 2,000 cycles.
     - high
     - Prefetch queue per stream, both streams started 16 cycles before the slot, one access per
       bank per cycle, the stream with fewer words queued wins. Simulated over all 256 values of
       a mod 256: no missed cycle with eight entries (four entries miss up to three).
     - bench ``rot`` (values 2, 127, 128, 129 and above 1024), ``ext_product_cycles``; the
       decomposer's no-stall assertion in every run
   * - R2
     - The write-back reads word br8(j) and writes br8(j - d) in the same banks, colliding at
       the seams.
     - high
     - The inverse output of positions 2t and 2t + 1 completes the two words 2 br7(t) and
       2 br7(t) + 1, which lie in different banks at one address, so both are read in one cycle
       and written in another, alternating.
     - bench ``rot`` word by word; the write-back's assertion that no word is dropped
   * - R3
     - Two twist factors a word make the untwist need 1.5 table reads a cycle during the overlap;
       16-bit factors add about 2^-7 of torus error per row.
     - high
     - One 32-bit factor a word; forward reads on even cycles, untwist on odd; the other factors
       by constant multiplies (Z1, Z256).
     - bench runs compare every word across slot boundaries; the model's transform error test
   * - R4
     - 16-bit key parts give an error far above the gadget's own; a bit-exact bench passes anyway.
     - high (conflict in the requirements)
     - None within the requirements. The specification states the measured error and lists the
       limitation.
     - model bootstrap test with the 16-bit key (reports the error and the decryption result)
   * - R5
     - The inverse of a batch's last ciphertext waits for a next batch that may never come.
     - high
     - A slot that can't start runs as an idle slot, which still runs the pending inverse.
     - bench ``single`` and ``short`` (batches with nothing after them)
   * - R6
     - A closed clock gate at reset keeps synchronously reset registers from seeing an edge.
     - high
     - Every clock-gate enable is forced on during reset; the minimum reset length counts the
       latch cycle.
     - four-state simulation with no unknown control output after reset; bench ``min_reset``
   * - R7
     - After a sender reset alone the core waits for words that never come; after a core reset
       alone the sender keeps stale credits.
     - high
     - ``key_first``, ``key_index``, the two up levels; both sides forget credits while the other
       is down; the core drops words until the GGSW it needs.
     - bench ``single`` (the network's own reset inside a GGSW and during a refill) and ``core_reset``
       (mid-GGSW)
   * - R8
     - A core reset in mid-accumulator misaligns every later batch; a synchronously reset ready
       still completes a transfer at the reset's first edge.
     - high
     - ``in_first`` and ``out_first``; the west port drops words until ``in_first``; the handshake
       outputs are gated by the synchronized reset.
     - bench ``core_reset`` (mid-accumulator west and east, transfers in the first cycle of and
       after the reset)
   * - R9
     - Scan ports and resets on ``apb_pclk`` leave the ``core_clk`` chains without shift checks.
     - medium
     - Scan ports on the clock of their chain; resets asynchronous inputs with a bounded delay;
       the APB delay on ``apb_`` ports only.
     - ``signoff run --early`` in both modes; the whole run in mode ``shift``
   * - R10
     - Every macro clock pin costs about 3.6 mW at 1.35 GHz whatever its select; a grid fed along
       all straps hides the drop.
     - high
     - Each macro clock gated by its own access enable in the wrappers; IR fed at the bump
       positions of the integration notes; total power and W/mm2 in the specification.
     - signoff power and ir with those sources (first full pass)
   * - R11
     - About 4,100 timed macro inputs and the scan flops need 18,000 to 26,000 hold buffers.
     - medium
     - Counted in the budgets; write masks tied; macro clock pins hung on the register tree.
     - hold-buffer count and fast-corner hold slack after the first tree and route (first full
       pass)
   * - S1
     - A late ciphertext or mask word leaves its slot empty while the rotation still uses up its
       GGSW, so the ciphertext later pairs a mask value with the wrong key.
     - high
     - An idle slot advances neither the slot, the rotation nor the key; the slot runs when its
       ciphertext, mask value and GGSW are all there.
     - bench ``stalls`` (east held for thousands of cycles, late west words)
   * - S2
     - After a reset of either side the core can't tell which GGSW a ``key_first`` starts, and a
       running batch needs a given one.
     - high
     - ``key_index`` beside ``key_first``; the core drops words (granting fresh credits) until
       the GGSW it needs, and refills a partly written half from word 0.
     - bench ``core_reset`` and ``single`` with a network that keeps its cyclic position
   * - S3
     - A batch of fewer than four ciphertexts can't be told from a full one on the untagged west
       stream.
     - high
     - ``in_count`` with ``in_first``; absent ciphertexts are omitted from the stream.
     - bench ``short`` and ``single``
   * - S4
     - Asynchronously asserted reset gating reaches the neighbours' inputs and clock gates
       untimed.
     - high
     - Both resets are synchronized on assertion and release; ports, clock-gate enables and
       registers follow the synchronized reset on one edge.
     - bench ``core_reset`` and ``min_reset``; ``crossings`` in the sign-off
   * - S5
     - The plan's rotation moves word m to word m - a, which multiplies by X^-a.
     - high
     - The step is ACC + BK (X^a ACC - ACC), output word m reading word m - a.
     - model bootstrap with exact keys, which must decrypt; model rotation test against X^a P
