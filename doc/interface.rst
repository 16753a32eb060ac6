=============================
toliara-pbs interface
=============================

This is what is seen at the ports and registers of ``pbs_core``, fully enough to verify the
block from. The function and the arithmetic are in *toliara-pbs specification*. All ports except
the APB ports and ``apb_presetn`` are on ``core_clk``; a transfer on a valid/ready or credit
interface happens on a rising edge of ``core_clk``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - meaning
   * - west
     - ``in_valid``, ``in_ready``
     - in, out
     - a word moves when both are 1, and the sender may withdraw a word that has not moved
   * - west
     - ``in_data[127:0]``
     - in
     - accumulator or mask word
   * - west
     - ``in_first``
     - in
     - word 0 of accumulator 0 of a batch
   * - west
     - ``in_count[1:0]``
     - in
     - ciphertexts in the batch minus one, read with ``in_first``
   * - east
     - ``out_valid``, ``out_ready``
     - out, in
     - a word moves when both are 1
   * - east
     - ``out_data[127:0]``, ``out_first``
     - out
     - accumulator word; ``out_first`` marks word 0 of each accumulator
   * - north
     - ``key_valid``, ``key_data[127:0]``
     - in
     - one key word, sent only against a credit
   * - north
     - ``key_first``, ``key_index[9:0]``
     - in
     - word 0 of a GGSW and its index (0 to 629), read with ``key_first``
   * - north
     - ``key_credit``
     - out
     - a one-cycle pulse grants one key word
   * - north
     - ``key_sender_up``, ``key_receiver_up``
     - in, out
     - each side is out of reset
   * - south
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     -
     - APB slave (AMBA APB3 protocol)
   * - south
     - ``core_clk``, ``core_rst_n``
     - in
     - core clock and reset (active low)
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - scan; 0 in functional mode. ``scan_out`` reads 0 until the chains are stitched

West stream
===========

A batch of n ciphertexts (n = ``in_count`` + 1 on the word with ``in_first``) and S steps (the
``STEPS`` value in force when that word is accepted) is sent in this order, without gaps in the
order (gaps in time are free):

1. for q = 0 to n - 1: accumulator q (512 words, A words 0 to 255 then B words 0 to 255), then
   mask word 0 of ciphertext q;
2. for w = 1 to W - 1, and within each w for q = 0 to n - 1: mask word w of ciphertext q,

where W = ceil(S / 8). ``in_first`` is 1 on word 0 of accumulator 0 and 0 on every other word.
Mask word w holds the mask values of steps 8w to 8w + 7 in its 16-bit fields, step 8w + f in bits
[16f + 10 : 16f]; bits [16f + 15 : 16f + 11] are ignored, as are fields past step S - 1.

Accumulator q is accepted only after the previous batch's ciphertext q has left by the east port
(``in_ready`` stays 0 until then). A mask word is accepted when its ciphertext holds fewer than two
unused mask words. The first word of a batch is accepted only once the previous batch's last slot
has been scheduled, 17 cycles before that slot starts. Every word that a running slot needs stands
earlier in the stream than any word that waits for that slot, so the stream cannot deadlock.

``in_first`` on any word other than the first of a batch is ignored. After a core reset the west
port accepts and drops every word up to the first one with ``in_first``.

East stream
===========

Each finished ciphertext leaves as 512 words in the order of the west stream's accumulator (A then
B), with ``out_first`` on word 0. Ciphertexts leave in the order in which they finish, which is
slot order 0 to n - 1. ``out_valid`` and ``out_data`` hold until the word moves.

Key stream
==========

A GGSW is 1,024 words, row r (0 to 3) in words 256 r to 256 r + 255, and word 256 r + p holds the
entries of output position p:

.. list-table::
   :header-rows: 1

   * - bits
     - entry
   * - [15:0], [31:16]
     - lane 0, column 0: real, imaginary
   * - [47:32], [63:48]
     - lane 0, column 1
   * - [79:64], [95:80]
     - lane 1, column 0
   * - [111:96], [127:112]
     - lane 1, column 1

Row r pairs with digit polynomial r (A level 1, B level 1, A level 2, B level 2). ``key_first`` is
1 on word 0 of each GGSW, with ``key_index`` its index i (BK_i); the network sends BK_0 to BK_{S-1}
cyclically.

Credits
-------

The core has 2,048 words of key buffer in two halves. It grants one credit for each word of a free
half, as single-cycle pulses on ``key_credit``, up to one GGSW ahead of the rotation in progress.
The sender sends one word for each credit it holds. A word that arrives without a credit is
dropped.

Step r of every batch uses BK_r. One half holds the GGSW of the rotation in progress and the
other is loaded with the next one: during a batch at rotation r, BK_r and then BK_{r+1}, or BK_0
after BK_{S-1}, since every batch starts with BK_0; between batches, BK_0 and then BK_1, or BK_0
again while ``STEPS`` is 1. A GGSW is written into a half only from its word 0 (``key_first`` with
the index that the core needs in that half), and the half keeps that index. Every other word is
dropped, and the core grants a new credit for each dropped word, so that the sender can go on to
the GGSW that the core needs. A full half that holds another index than the one needed there, as
after a change of ``STEPS`` between batches, is emptied and loaded again once no slot reads it.

``key_receiver_up`` is 1 while the core is out of reset. While ``key_sender_up`` is 0 the core
grants no credit, forgets the credits it has granted, abandons a half that is partly written and
drops every word; the GGSW it needs next is unchanged. Because ``key_credit`` is registered, one
credit can still appear in the first cycle after ``key_sender_up`` falls; the sender drops it. The
sender is expected to forget its credits while ``key_receiver_up`` is 0.

Right after a reset both halves are free, so the core grants 2,048 credits. A ``key_first`` in the
middle of a GGSW abandons the partly written half and is judged as a new word 0. A word that
arrives with no credit outstanding is dropped without a new credit. The network's S, the length of
its cyclic key stream, must equal the ``STEPS`` value of the batch in progress; between batches the
core follows ``STEPS`` as configured.

APB registers
=============

Addresses are byte offsets; only aligned 32-bit accesses are defined. An access to an address not
listed, a write to a read-only register, or a read of a write-only one completes with
``apb_pslverr`` = 1 and changes nothing. Bits outside a register's fields read 0 and are ignored on
writes, but a ``STEPS`` write with any of [31:10] set is refused. ``apb_pready`` may be 0 for
several cycles while a register in the ``core_clk`` domain is reached. An access to a ``core_clk``
register while the core is in reset completes with ``apb_pslverr`` = 1.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: slots may start
   * - 0x004
     - ``STEPS``
     - RW
     - 630
     - [9:0] steps per batch, 1 to 630; a write of another value completes with ``apb_pslverr``
       and changes nothing
   * - 0x008
     - ``STATUS``
     - RO, core
     -
     - [0] ``BUSY``: a ciphertext is fully loaded and waits for a step, or a step is in flight;
       [7:4] bit 4 + q for ciphertext q, from its 512th accumulator word until its last word has
       left by the east port; [9:8] one bit for each key half that holds a complete GGSW; [10]
       ``KEY_ERROR`` (release 1.1 on): 1 while ``KEY_ERRORS`` is not 0; [31:16] batches whose
       last write-back is done, modulo 2^16
   * - 0x00C
     - ``ROTATION``
     - RO, core
     -
     - [9:0] rotations of the current batch whose last slot has been scheduled (0 to S), and 0
       again from the next batch's first word
   * - 0x010
     - ``PRODUCT_CYCLES``
     - RO, core
     - 0
     - [31:0] cycles between the starts of the last two forward slots
   * - 0x014
     - ``STEP_LATENCY_MAX``
     - RO, core
     - 0
     - [31:0] longest step latency seen, from the first accumulator read of a step to its last
       write-back
   * - 0x018
     - ``PERF_CLEAR``
     - WO, core
     -
     - writing 1 to [0] clears ``STEP_LATENCY_MAX`` and ``PRODUCT_CYCLES``; writing 1 to [1]
       (release 1.1 on) clears ``KEY_ERRORS``. Both bits may be set in one write, and a write
       of 0 to a bit leaves its counters as they are
   * - 0x020
     - ``TABLE_INDEX``
     - RW
     - 0
     - [7:0] entry, [8] table (0 ``TW``, 1 ``TD``)
   * - 0x024
     - ``TABLE_RE``
     - RW
     - 0
     - [31:0] real part of the next entry
   * - 0x028
     - ``TABLE_IM``
     - WO, core
     -
     - a write sets the imaginary part, writes the entry (``TABLE_RE``, this value) at
       ``TABLE_INDEX``, and then adds 1 to ``TABLE_INDEX[7:0]`` (modulo 256)
   * - 0x030
     - ``ID``
     - RO
     - 0x7BC50002
     - [3:0] ``LANES``, [31:4] fixed
   * - 0x038
     - ``KEY_ERRORS`` (release 1.1 on)
     - RO, core
     - 0
     - [15:0] key words dropped for want of a credit; [31:16] partly written key halves
       abandoned (see *Key error counters*). Each field stops at 0xFFFF.

A write to ``TABLE_IM`` while ``ENABLE`` is 1 in ``CTRL`` or in force in the core, or
``STATUS.BUSY`` is 1, completes with ``apb_pslverr`` and writes nothing, since both tables are read
in every slot. A ``TABLE_IM`` write that a core reset cuts also completes with ``apb_pslverr``; its
entry may or may not have been written, and ``TABLE_INDEX`` moves only on a write that completes
without error, so a retry writes the same entry again.

Key error counters
------------------

``KEY_ERRORS`` counts, in the ``core_clk`` domain, the key words that the credit protocol does not
allow and the key buffer halves that the core abandons, so that a credit-accounting fault in the
key network can be seen at the core. Nothing else of the key port changes: the words are still
dropped as *Credits* says.

- [15:0] goes up by 1 for each word (``key_valid`` = 1) that arrives while ``key_sender_up`` is 1
  and no credit is outstanding. These are the words that are dropped without a new credit; a
  word that arrives while ``key_sender_up`` is 0 is not counted.
- [31:16] goes up by 1 for each partly written half that is abandoned: a half is partly written
  from the first word written into it until its last word (word 1,023 of its GGSW). It is
  abandoned by a word with ``key_first`` = 1 that arrives against a credit, whatever its
  ``key_index`` (a ``key_first`` with the index that the core needs restarts the half from word
  0 and counts too), or by ``key_sender_up`` falling. A ``key_first`` or a fall of
  ``key_sender_up`` while no half is partly written is not counted.

Each field saturates at 0xFFFF. Both fields clear on a core reset and on a ``PERF_CLEAR`` write
with [1] set; an APB reset leaves them as they are. An event reaches the counters a fixed
number of ``core_clk`` cycles after the word or the fall of ``key_sender_up`` that makes it, and a
clear in the cycle in which the core takes the ``PERF_CLEAR`` write. Where both reach the counters
in one cycle the clear wins: that event is not counted. A read of ``KEY_ERRORS`` returns both
fields as they stand in the ``core_clk`` cycle in which the core takes the read; an event in
that cycle or later shows in the next read. ``STATUS.KEY_ERROR`` is taken in the same cycle as
the rest of a ``STATUS`` read.

Revisions
---------

Release 1.1 adds ``KEY_ERRORS``, ``PERF_CLEAR`` [1] and ``STATUS.KEY_ERROR``. ``ID`` reads
0x7BC50002 in both releases, and every other register behaves as in release 1.0. Software tells
the revisions apart by a read of 0x038: release 1.0 completes it with ``apb_pslverr`` = 1 (an
address not listed), and release 1.1 completes it without error whenever the core is out of
reset. On release 1.0 a ``PERF_CLEAR`` write with [1] set clears what [0] says and nothing more,
and ``STATUS`` [10] reads 0.

Release 1.2 changes no register. It keeps each key half's GGSW index and uses the halves by index
(see *Credits*), takes the copy after a core reset as *Resets* describes, and gates the ports with
the reset of the core's registers.

``CTRL`` and ``STEPS`` are copied to the core together after each write to either, and both values
come into force in the core on the same ``core_clk`` edge. The copy starts at the rising edge of
``apb_pclk`` that ends the write (``apb_pready`` sampled 1), or, if the handshake between the clocks
is then busy with an earlier copy or a core register access, when that handshake ends. It carries
the values that the two registers hold when it starts. With Ta the period of ``apb_pclk``, Tc that
of ``core_clk`` and m = floor(3 Tc / Ta) + 1, a written value is in force at most (4 + 2m) Ta + 3 Tc
after the edge that ends its write. Ta must not be shorter than Tc. The worst case is a copy of the
earlier values that starts on the edge at which the write is taken, so that the new values wait for
the whole handshake of that copy. At the specification's clocks m = 1, and the bound is 62.2 ns (84
cycles of ``core_clk``).

A word with ``in_first`` accepted later than the bound takes the new ``STEPS``, and one accepted
earlier takes the old or the new value. The batch in progress keeps its ``STEPS``.
``ENABLE`` is sampled 17 ``core_clk`` cycles before each slot boundary (each frame boundary while
the engine waits), so a new value acts at the first such boundary more than 17 cycles after it
is in force. Frame boundaries lie every 256 cycles of ``core_clk``, the first in the first cycle
after a core reset ends. Clearing ``ENABLE`` lets running slots finish and starts no new one.

Accesses to ``CTRL``, ``STEPS``, ``TABLE_INDEX``, ``TABLE_RE`` and ``ID`` do not wait for the
copy, and a read of ``CTRL`` or ``STEPS`` returns the written value at once. An access to a
``core_clk`` register that follows the write completes only after the copy is in force, so a host
can read ``STATUS`` after the write to know that the new values are in force. Writes that follow
each other faster than the copies are merged. Unless an APB reset comes in between, the last
values written reach the core, and an earlier value may be in force only briefly or never.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n`` low
     - 8 cycles of ``core_clk``
     - empties the engine, the FIFOs, the credit state and the key buffer's contents as seen
       (both halves empty), drops every loaded ciphertext, clears ``STATUS``, ``ROTATION``, the
       performance counters and ``KEY_ERRORS``. The APB registers keep their values and are copied to the core again
       when the reset ends. The tables keep their contents.
   * - ``apb_presetn`` low
     - 4 cycles of ``apb_pclk``
     - restores the APB registers to their reset values without copying them to the core, so a
       running batch goes on. An APB access in progress is dropped. ``KEY_ERRORS`` keeps its
       value (see *Order where requests meet* for a ``PERF_CLEAR`` write that it cuts).

Both resets take effect two cycles of their own clock after the pin falls and end two cycles after
it rises. For a pin first sampled low at rising edge k and first sampled high again at edge j, the
domain is in reset at edges k + 2 to j + 1 and runs again from edge j + 2. Core registers read over
APB answer with ``apb_pslverr`` until the APB side has seen the core reset end, which takes up to
three ``apb_pclk`` cycles after the core's own release, and the configuration is then copied to the
core before any other core access completes. The core takes that copy only once the APB side has run
five ``apb_pclk`` cycles out of reset after the core reset ended, so that an APB reset whose pin
fell before the core reset ended takes effect first. When the two resets overlap, ``CTRL`` = 0 and
``STEPS`` = 630 are therefore in force in the core after both, whatever either side held before. For
the core reset, ``in_ready``, ``out_valid``, ``key_credit`` and ``key_receiver_up`` are 0 from edge
k + 1 to edge j + 2, so no transfer happens at edges k + 2 to j + 2. The clock of each domain must
run during its reset. The minimum lengths cover the two synchronizer cycles, the clock gates' latch
cycle and the handshake between the clocks.

Order where requests meet
=========================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two streams want one accumulator bank
     - the stream with fewer words queued wins, the unrotated one on a tie; no slot cycle is lost
       for any mask value
   * - write-back and the ports on one bank
     - never at once: a bank pair belongs to one owner at a time (decomposer during the forward,
       write-back during the inverse, then east port, then west port)
   * - forward twist and untwist on ``TW``
     - forward on even cycles, untwist on odd cycles of the frame grid
   * - APB table write while the engine runs
     - refused with ``apb_pslverr``, table unchanged
   * - APB write to ``CTRL`` or ``STEPS`` during a batch
     - ``ENABLE`` acts at a slot boundary and ``STEPS`` at the next batch, once the copy is in
       force (see *APB registers*)
   * - word with ``in_first`` while a copy of ``STEPS`` is under way
     - the order is free up to the bound under *APB registers*. The batch takes the old or the new
       ``STEPS`` and the batches after it the new one, so a host that changes ``STEPS`` sends the
       next batch's first word only after a core register read that follows the write
   * - writes to ``CTRL`` or ``STEPS`` faster than the copies
     - merged; the last values written reach the core
   * - key word during a core reset
     - dropped; it used a credit that the reset has cancelled
   * - key word arriving while ``key_sender_up`` is 0
     - dropped
   * - credit return across a reset of either side
     - credits are not returned; both sides forget them and the core grants afresh
   * - ``PERF_CLEAR`` [1] and a counted key error reaching the counters in the same ``core_clk``
       cycle
     - the clear wins; that event is not counted, and events that reach them from the next cycle
       on are
   * - a counted key error while ``KEY_ERRORS`` or ``STATUS`` is being read
     - the read returns the count of the cycle in which the core takes it; the event shows in the
       next read
   * - key errors during a core reset alone
     - none is counted; both fields are 0 from the cycle in which the reset takes effect, and
       count again from the first cycle after it ends. An access to ``KEY_ERRORS`` until the APB
       side has seen the reset end completes with ``apb_pslverr`` = 1
   * - key errors during an APB reset alone
     - counted as usual; ``KEY_ERRORS`` keeps its value
   * - ``PERF_CLEAR`` write cut by an APB reset
     - as for a cut ``TABLE_IM`` write, the core may or may not have taken it: the counters that
       its set bits name may or may not have been cleared, and nothing else changes
