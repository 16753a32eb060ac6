=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
each hunting one class of fault: ordinary operation, limits and mode changes, and budgets. A second
reading of the plan against the requirements added cases S1 to S5. When ``LANES`` = 1 was built,
its design was reviewed in the same way from the requirements, the plan and the specification,
which added cases L1 to L6. Cases C1 and C2 come from the whole sign-off run r20 and C3 from the toggle coverage of the
bench, at the freeze of the RTL. H1 to H3 come from reading what ``make views`` hands over. E1 to E5 come from a review of the plan
of ECO 1 (release 1.1) against the release 1.0 RTL, testbench, own checks and CI, made before the
change. The table keeps each failing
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
     - signoff power and ir with those sources: 226 mW on the workload at TT, 2.4 W/mm2 (3.6 W/mm2
       with the specification's added macro power); drop at the bumps 43% and 57% on the M9 grid
       (runs r13, r14), 4.13% and 3.54% on the first M7 to M9 mesh (run r16), 2.34% and 2.91%
       with M7 straps over the macros (run r17), 2.34% and 2.91% in the whole run r19 and 2.40%
       and 2.62% in the whole run r20 (both SIGNOFF PASS)
   * - R11
     - About 4,100 timed macro inputs and the scan flops need 18,000 to 26,000 hold buffers.
     - medium
     - Counted in the budgets; write masks tied; macro clock pins hung on the register tree.
     - hold-buffer count and fast-corner hold slack: 11,206 hold buffers and +9.5 ps of hold in
       sign-off (run r16); 9,520 and +10.4 ps in the whole run r19; 10,481 and +10.0 ps in the
       whole run r20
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
   * - L1
     - At one lane synthesis gives 137,712 cells (28% fewer, not the planned 40%). With the 16%
       that repair and hold buffers added at two lanes, one lane routes at about 150,000 to
       160,000 cells, which does not make a whole sign-off run smaller in kind.
     - high
     - None in the design. ``LANES`` = 2 stays the built value, since only it meets the
       specification's 1,536 cycles a product, and the whole sign-off runs at two lanes with
       fewer parallel jobs.
     - run r06 (cell counts), the whole sign-off run of two lanes
   * - L2
     - The decomposer's prefetch at one lane has no slack on 2,032 of 2,048 mask values (a lead
       of 11 misses a pop), and four of its 16 entries a stream never hold a word. Two lanes have
       no slack on 1,968 values. One added cycle of bank read latency would break most values.
     - medium
     - Not changed: both lane counts pass every mask value in the decomposer's unit bench. A
       later read-path register must move the decomposer's start by the same cycles.
     - decomposer unit bench over all 2,048 mask values at 1 and 2
   * - L3
     - One-lane paths in synthesis's unloaded timing run reach -92 ps (MAC, one buffer on 51
       loads) and -45 ps (twist factors) where two lanes show -16 ps, and the decomposer's queue
       select and the MAC's key-field select each lose about 75 ps of slack.
     - medium
     - None yet: one-lane timing is not shown until a placed run exists.
     - none; no layout of one lane has been made
   * - L4
     - The serial first stage of one lane costs 4,096 flops and 256 cycles of latency, where
       both halves of each word already arrive every cycle.
     - medium
     - Not changed. Forming the sum in the first half and the twiddled difference in the second
       would remove the line; that scheme is not built.
     - none
   * - L5
     - CI builds and runs only ``LANES`` = 2, so a fault at one lane alone is never run there.
     - low
     - Not changed; the one-lane unit benches and bench runs are run by hand.
     - unit benches with ``LANES=1``; bench with ``BUILD_ARGS=-GLANES=1``
   * - L6
     - The specification said that one lane takes the second twist factor from the same table
       read and that the store answers two cycles after a request; the table is read again in
       every half frame and the store's data comes in the third cycle.
     - low
     - Specification corrected.
     - none needed
   * - C1
     - Run r20's worst setup path is the input ``key_valid`` to ``u_key_port.word_data[108]``
       (+4.0 ps at SS), and ``in_valid`` to a west mask buffer is next (+6.1 ps). The north input
       register loaded its data under ``key_valid``, so the pin drove about 140 enable
       multiplexers through a buffer tree built behind the port's 400 ps budget; ``in_valid`` and
       ``out_ready`` fanned out to the west stream's state and the east queue alike. Any growth of
       the wire at the top fails the block.
     - medium
     - Every ``core_clk`` input reaches one flop or one clock-gate enable. The north data
       registers load every cycle and are read only with the word's valid flag, and the
       credit is masked by the registered sender state. The west port stages the word and
       decides on the staged copy, with ``in_ready`` chosen between two precomputed values by
       the take. ``out_ready`` enables only the east port stage's clock gate, and the queue
       learns of the opening a cycle later. The port cycles of the interface description are
       unchanged.
     - bench, all runs, with the port signals equal cycle by cycle to the RTL before; unit
       benches of the three ports; sign-off's mutant check; ``make equiv`` on runs r23 and r24;
       ``make port-slack`` (r24 at SS: ``key_`` +39.8, ``out_`` +66.2, ``in_`` +84.5 ps)
   * - C2
     - Run r20's delay correlation misses on one path of 200: ``key_valid`` to
       ``u_key_port.word_data[2]``, 245.2 ps at global route against 233.5 ps extracted (+5.01%).
       On the frozen outline (run r23) two east-port outputs miss, ``out_data[2]`` by +12.5%.
     - low
     - Two causes. The worst slack into the r20 endpoint changed edge between the stages, and the
       gap was its hold buffer's rise and fall difference; the flow library now times each
       global-route path again on the same edges. The east port stage stood about 300 um from
       its pins, on long late nets that the router lifts to M6 and M7 where global route had them
       lower; the library settings tried did not fix that, and the block's floorplan now fixes
       the stage beside its pins (run r24).
     - ``make check-correlation`` on r20 (re-timed, run r21) and on r24: -0.2% on average, -1.9%
       to +2.2%
   * - C3
     - ``make toggle-coverage`` reads 68.94% of 227,692 points over the eleven bench runs, and
       40.9% in the multipliers' partial-product rows and reduction trees, so a fault in the high
       rows of a transform product could pass the bench.
     - medium
     - The points that synthesis ties to a constant (69,340, in five classes: unused tree slots,
       fixed row bits, other fixed multiplier bits, bits tied in the RTL, scan ports held at 0)
       are listed by rule from a flat synthesis and counted apart, each class with its reason in
       the bench description. Of the points that can toggle, 98.62% toggled already, 98.50% in
       the rows and trees. A twelfth run, ``full_range``, drives the MAC and the transform with
       key words drawn over all 16-bit values and digits of -128 and 127, checked word for word
       against the model, and adds 64 points in the twiddle multipliers (98.66%).
     - bench ``full_range``; ``make toggle-coverage``, which fails if a listed point toggles
   * - H1
     - The abstract was written with every occupied layer obstructed whole, so all of M7 over the
       block was closed, the one track in three that the specification leaves to the top level
       included. A top router reading it could not use those tracks.
     - high
     - The abstract obstructs M1 to M6 and the block's own M7 tracks. Each top track keeps an
       opening of 0.096 um (a minimum wire and a spacing on each side), and the M7 obstructions
       carry a design-rule width of 0.032 um, so that the wide-metal spacing does not close the
       opening. The M8 and M9 straps are supply pins. The outline is frozen at a width at which a
       copy mirrored east to west (MY) keeps the top's tracks.
     - ``make check-abstract`` in R0 and MY on the 2.88 um grid, against the final DEF, the GDS
       and the abstract; it failed on the old abstract in R0 and on the r20 width in MY
   * - H2
     - The shipped SDCs sourced the sign-off command's helper from its install folder to place the
       port budgets at the mean clock arrival, so they could not be read where chip integration
       works.
     - medium
     - A view SDC for each mode and corner is written by the timer after the block's SDC has been
       read on the final layout with that corner alone loaded, with every budget resolved to a
       reference pin. The block's own SDCs stay as they are.
     - ``make check-view-constraints``: each view SDC read alone in a plain timer session at its
       corner, with no warning or error, and the worst slack of each port group within 2 ps of the
       block's SDC; it failed on run r24's single SDC a mode (3.53 ps in mode ``func`` at SS)
   * - H3
     - Nothing held the three Liberty models to the block's own timing.
     - medium
     - Own check of the models' setup, hold and clock-to-output by port group, and their clock
       insertion against the clock-skew report, at each corner.
     - ``make check-model`` (2 ps, and 0.5 ps for the clock figures); it failed on a model with a
       setup value raised, a hold arc removed and a line it could not read
   * - E1
     - ``KEY_ERRORS`` at 0x01C and a revision number in ``ID`` would fail every release 1.0 bench
       run, since ``power_up`` reads ``ID`` in full and the run ``apb`` expects 0x01C to be
       refused.
     - high
     - ``KEY_ERRORS`` at 0x038, and ``ID`` as in release 1.0. Software tells the revisions apart
       by a read of 0x038 (interface description, *Revisions*).
     - every release 1.0 bench run, unchanged, on the patched RTL and on the ECO's final
       netlist (sign-off's ``bench`` under ``signoff/pbs_core_eco1.toml``)
   * - E2
     - New flops left out of the scan chains, or all joined to one chain, fail the floorplan
       check (a plain flop outside the reset synchronizers, chain lengths more than one apart).
     - high
     - The ECO stage makes the new flops scan flops and joins each to the ``core_clk`` chain that
       passes nearest, with a target count for each chain that keeps the lengths within one.
     - ``make eco-check-floorplan``, ``make eco-check-route`` and ``make eco-scan-shift`` on the
       ECO's layout and netlist
   * - E3
     - A ``PERF_CLEAR`` write cut by an APB reset can still clear the counters in the core, so
       "an APB reset alone does not clear them" would be a false outcome.
     - medium
     - The interface description gives either outcome for a cut write, and none other.
     - bench ``key_errors``, APB reset case, which accepts the old value or zero and nothing else
   * - E4
     - Adding only the route, the function check and equivalence to CI would leave the ECO's
       scan, placement, gate and early checks to the whole sign-off.
     - medium
     - CI runs every release 1.0 step that applies on the ECO as well.
     - ``make ci`` (the ``eco-`` steps of the layout group and ``eco-signoff-function``)
   * - E5
     - The key port's ``abandon`` term misses a ``key_first`` with the needed index while a half
       is partly written, which restarts the half.
     - medium
     - The abandon event counts any ``key_first`` that arrives against a credit while a half is
       partly written, whatever its index.
     - bench ``key_errors``, the restart case with the needed index
   * - E6
     - With both resets at their minimum lengths, the copy of the registers after the core reset
       can be launched while ``apb_presetn`` is low and the APB side's reset has not yet taken
       effect, so the old ``CTRL`` and ``STEPS`` stay in force while the registers read 0 and 630.
     - high
     - After a core reset the core takes no request until the APB side has run five
       ``apb_pclk`` cycles out of reset (interface description, *Resets*).
     - bench ``min_reset``, sixteen rounds of both resets from ``ENABLE`` 1 and a ``STEPS`` other
       than 630, then the configuration in force and a batch with no further reset; it fails on
       release 1.1
   * - E7
     - A GGSW loaded ahead or recorded under one ``STEPS`` value is used by a batch with another.
     - high
     - Each half is recorded under the index of its word 0, the sequencer names the index that
       each half must hold, a slot starts only on a half that holds it and a stale half is
       emptied (interface description, *Credits*).
     - bench ``key_order``, the four cases of a ``STEPS`` change and the start-up case; it fails on
       release 1.1
   * - E8
     - The ports' gating and the registers take ``core_rst_n`` through first stages of their own,
       which can resolve a cycle apart, and RTL simulation cannot show it.
     - high
     - The ports are gated by the registers' own synchronized reset, and the ports' synchronizer
       is removed.
     - ``make eco-own-bench`` (run ``reset_ports``, with the registers' first stage forced a cycle
       early; it fails on release 1.1), and sign-off's crossing check with one synchronizer
   * - E9
     - Where the ECO stage takes back its second round, the final report and the flow's gate read
       the dropped round's router report.
     - medium
     - The first round's report is kept and restored with its DEF and SPEF, and the gate holds
       the report equal to the kept round's.
     - ``make check-flow``; it failed on edited copies of a dropped round (run r27)
   * - E10
     - Nothing checks the SLVT share of the requirements (at most 25% of cells).
     - medium
     - The flow's gate counts the SLVT cells of the final layout.
     - ``make check-flow`` and ``make eco-check-flow``; it failed on a copy one cell over the limit
       (run r27)
   * - E11
     - The coverage exclusion of the twiddle table took out the 127 case arms that the transform
       reads along with the 129 that it never reads.
     - low
     - The exclusion names the 129 arms in a text list written by ``scripts/fft_rom_unread.py``
       from the index formula.
     - sign-off's ``coverage`` under each configuration, which now counts the 127 arms
