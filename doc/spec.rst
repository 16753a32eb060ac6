==========================
toliara-pbs specification
==========================

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator. It takes the GLWE
accumulators and LWE masks of up to four ciphertexts from the key-switch block, runs one external
product per mask value on each of them with a bootstrapping key that streams in from the key
broadcast network, and sends the rotated accumulators to sample extraction. The parameters are
N = 1024, k = 1, a 32-bit torus, 630 steps and an approximate gadget of two signed base-256
digits taken from the top 16 bits of each coefficient. The block is closed flat on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C), and the die carries 32 copies.

What is seen at the ports and registers is specified in the interface description (see
*toliara-pbs interface*). This document gives the function, the arithmetic to the bit, the work
schedule, the units and memories, and the clocking.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ring degree N
     - 1024 (polynomials A and B of one GLWE accumulator, k = 1)
   * - steps per batch S
     - 630 by default, 1 to 630 by the ``STEPS`` register
   * - ciphertexts per batch n
     - 1 to 4, given with the first word of a batch
   * - torus
     - 32-bit integers modulo 2^32
   * - gadget
     - two levels, base 256, from the top 16 bits
   * - ``LANES``
     - transform lanes, 2 (the default) or 1, see *Size parameter*
   * - clock
     - ``core_clk`` 740.7 ps; ``apb_pclk`` 10 ns, asynchronous to it

Function
========

For each ciphertext, with accumulator ACC = (A, B) and mask values a_0 .. a_{S-1} (each in
[0, 2048)), step i computes

    ACC <- ACC + BK_i [x] (X^{a_i} * ACC - ACC)

in the ring Z_{2^32}[X] / (X^1024 + 1), where [x] is the external product with the GGSW BK_i,
done with the approximate decomposition and the fixed-point transform below. X^a * P has
coefficient j equal to P_{j-a}, and a coefficient index below zero wraps by 1024 with a change of
sign (twice for a >= 1024 where needed). The result after S steps leaves by the east port.

The external product of a GLWE (A, B) with a GGSW of four rows is

    (A', B') = sum over rows r of  D_r (x) (K_{r,0}, K_{r,1})

where D_0, D_1, D_2, D_3 are the digit polynomials of the decomposed difference (A level 1,
B level 1, A level 2, B level 2; level 1 is the more significant digit) and K_{r,c} are the
key's polynomials of row r, column c (column 0 adds into A, column 1 into B). The products are
negacyclic and are computed in the transform domain.

Data layout
===========

A 128-bit accumulator word holds four coefficients of one polynomial: word m (0 to 255) holds
coefficients m, m + 256, m + 512 and m + 768 in bits [31:0], [63:32], [95:64] and [127:96]. A
ciphertext is 512 words, polynomial A in words 0 to 255 and B in words 256 to 511 (word 256 + m
holds coefficients m, m + 256, m + 512, m + 768 of B).

The transform works on 512 complex samples per polynomial. Sample n (0 to 511) of polynomial P
is P_n + i * P_{n+512}, so word m carries samples m (coefficient positions 0 and 2) and m + 256
(positions 1 and 3). In each cycle of a frame, lane 0 carries sample m and lane 1 carries sample
m + 256.

Rotated read
------------

The rotated stream delivers, for output word m and position p, the coefficient with index
s = m + 256 p - a of the source polynomial, negated once for every 1024 added to bring s into
[0, 1024). With a = 256 u + v (v < 256), output word m reads source word (m - v) mod 256 and
takes its positions turned by u (plus one more where m < v). A position that wraps past
position 3 once is negated; for a >= 1024 the turn reaches up to eight positions, and a position
that wraps twice keeps its sign. The coefficient rule above is the definition.

Arithmetic
==========

All values are two's-complement integers. ``>>`` is an arithmetic right shift (rounding toward
minus infinity), ``wrap32`` takes an integer modulo 2^32 into [-2^31, 2^31), and intermediate
products and sums are exact. A complex value is a pair (re, im) of signed 32-bit integers.

Constants
---------

Q1.30 means an integer equal to round(x * 2^30), where round(y) = floor(y + 0.5) and x is
computed in IEEE double precision.

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ``Z1``
     - Q1.30 of (cos(pi/1024), sin(pi/1024))
   * - ``Z256``
     - Q1.30 of (cos(pi/4), sin(pi/4))
   * - ``R[e]``, e = 0..255
     - Q1.30 of (cos(2 pi e / 256), -sin(2 pi e / 256)), the transform's internal twiddles
   * - twist table ``TW[m]``, m = 0..255
     - Q1.30 of (cos(pi m / 1024), sin(pi m / 1024)), loaded over APB
   * - twiddle table ``TD[m]``, m = 0..255
     - Q1.30 of (cos(2 pi m / 512), -sin(2 pi m / 512)), loaded over APB

``R`` is built into the transform. ``TW`` and ``TD`` are loaded by software before the first
batch; the function below is defined for whatever they hold, and the values above are the ones
that give the negacyclic product. Only the even entries of ``TW`` are read.

Operations
----------

``cmul(x, w)`` = ( wrap32((x.re*w.re - x.im*w.im + 2^29) >> 30),
wrap32((x.re*w.im + x.im*w.re + 2^29) >> 30) ) for a Q1.30 factor w.

``conj(w)`` = (w.re, -w.im).

``half(s)`` = (s + 1) >> 1 on the exact 33-bit sum or difference s; the result fits 32 bits.

Decomposition
-------------

For each coefficient the difference t = wrap32(rotated - unrotated) is rounded to its top 16
bits, u = ((t + 2^15) >> 16) mod 2^16, and split into two digits in [-128, 127]:

* lo = u mod 256; d2 = lo - 256 if lo >= 128, else lo;
* hi = ((u >> 8) + c) mod 256 with the carry c = 1 if lo >= 128, else 0;
  d1 = hi - 256 if hi >= 128, else hi.

Then u = 256 d1 + d2 modulo 2^16. The digit word of word m holds the four digits of its
coefficients as 8-bit fields in position order ([7:0] position 0 up to [31:24] position 3).
Level 1 (d1) feeds the transform at once; level 2 (d2) is kept in the digit buffer.

Forward twist
-------------

The twisted input of sample n is z_n = twist(d_n + i d_{n+512}, f(n)) with

``twist(d, f)`` = ( (d.re*f.re - d.im*f.im + 2^15) >> 16, (d.re*f.im + d.im*f.re + 2^15) >> 16 ),

so z has 14 fractional bits. For lane 0 (n = m < 256): f(m) = TW[m] for even m and
cmul(TW[m-1], Z1) for odd m. For lane 1 (n = m + 256): f(m + 256) = cmul(f(m), Z256).

Transform
---------

One transform takes a frame of two lanes, x0[n] and x1[n] for n = 0..255, and runs in one of two
directions. Forward sums grow and are never scaled (no overflow is possible from digit input);
inverse sums are halved at every stage, nine halvings in all. In the inverse every twiddle is
conjugated and the trivial factor -i becomes +i.

Cross stage, for each n:

* forward: u[n] = wrap32(x0[n] + x1[n]); v[n] = cmul(wrap32(x0[n] - x1[n]), TD[n])
* inverse: u[n] = half(x0[n] + x1[n]); v[n] = cmul(half(x0[n] - x1[n]), conj(TD[n]))

Lane 0 then transforms u and lane 1 transforms v, each with the same 256-point radix-2^2
decimation-in-frequency algorithm of four stage pairs with h = 64, 16, 4 and 1. A pair works on
blocks of 4h elements; within a block the element at offset 2h k1 + h k2 + n3 (k1, k2 in {0, 1},
n3 < h) is handled as follows.

1. First stage (span 2h): for offsets i < 2h, a = y[i], b = y[i + 2h]; y[i] = a + b and
   y[i + 2h] = a - b (forward: wrap32; inverse: half). Then each y[i + 2h] with i >= h is
   multiplied by -i (forward: (re, im) -> (im, -re)) or +i (inverse: (re, im) -> (-im, re)),
   with wrap32 on the negation.
2. Second stage (span h): within each half block, for offsets i < h, a = y[i], b = y[i + h];
   y[i] = a + b and y[i + h] = a - b, as above.
3. Twiddle (not in the last pair): the element at offset 2h k1 + h k2 + n3 becomes
   cmul(y, R[(64/h) * n3 * (k1 + 2 k2)]), with conj(R[...]) in the inverse.

After the four pairs, element p of lane 0 holds frequency 2 br8(p) and element p of lane 1 holds
frequency 2 br8(p) + 1 of the 512-point transform, where br8 reverses the 8 bits of p. The
transform delivers element p in cycle p of its output frame. Without rounding, the forward is
X[k] = sum_n z_n exp(-2 pi i n k / 512) and the inverse divides by 512.

MAC and FFT-domain accumulators
-------------------------------

Key values are 16-bit signed real and imaginary parts, held in the transform's output order:
entry (r, c, l, p) is frequency 2 br8(p) + l of row r, column c. For each forward element X of
frame r, lane l, position p and each column c:

    acc[c][l][p] = (r == 0 ? 0 : acc[c][l][p]) + ( (X * K[r][c][l][p] + 2^11) >> 12 )

with the complex product exact, the rounding shift applied to its real and imaginary parts
separately, and the sum in wrap32 for each part.

Inverse input
-------------

The inverse frame of column c gets frequency k in natural order: cycle i carries frequency i on
lane 0 and i + 256 on lane 1. Frequency k sits in lane k mod 2 at position br8(k >> 1).

Untwist and write-back
----------------------

Inverse element p of lane l is sample n = 2 br8(p) + l. For p = 2t and 2t + 1 the four samples
n0 = 2 br7(t), n0 + 1, n0 + 256 and n0 + 257 use the factors

* g(n0) = TW[n0]; g(n0 + 1) = cmul(TW[n0], Z1);
* g(n0 + 256) = cmul(g(n0), Z256); g(n0 + 257) = cmul(g(n0 + 1), Z256);

and the untwisted value is

``untwist(y, g)`` = ( wrap32((y.re*g.re + y.im*g.im + 2^27) >> 28),
wrap32((y.im*g.re - y.re*g.im + 2^27) >> 28) ),

that is y times conj(g) with two more fractional bits. The torus value of a part w is
(w << 20) mod 2^32: the real part adds into coefficient n and the imaginary part into coefficient
n + 512 of polynomial A (column 0) or B (column 1), modulo 2^32. The samples of p = 2t and 2t + 1
complete accumulator words 2 br7(t) and 2 br7(t) + 1.

Scaling
-------

The key's 16-bit values are the 512-point transform of the twisted key polynomial (torus
integers), divided by 2^24, rounded and saturated. With that scale the integer pipeline above
gives the negacyclic product in torus units. The forward output carries 14 fractional bits and the
MAC drops 12 of them, so the accumulators hold the product times 4 in units of 2^24. The inverse
divides by 512 and the untwist multiplies by 4 again, so one unit of the untwisted value is
2^24 / 16 = 2^20 torus units, which is the shift of the write-back.

Error bound
-----------

The reference model's error test measures one external product on random accumulators and
uniform 32-bit keys (48 products, 2,048 coefficients each) against exact negacyclic arithmetic.

.. list-table::
   :header-rows: 1

   * - source
     - max
     - rms
   * - fixed-point datapath, against exact products with the same 16-bit key
     - 3.5e-3 of the torus (2^-8.2)
     - 8.0e-4 (2^-10.3), with a mean of +2.8e-4
   * - 16-bit key, against the exact key polynomials
     - 0.50 (2^-1.0)
     - 0.22 (2^-2.2)

The forward transform stays within 42 LSB (2^-14 of a digit) of a floating-point transform of the
same twisted input, and the inverse within 3.1 LSB. The largest forward output, every digit at
-128, is 2^30.35, below the 2^30.5 bound, so the forward cannot overflow. The transform-domain key
values of uniform keys have a standard deviation of 1,650 after the division by 2^24 and reach
6,660, so the 16-bit format does not saturate.

Known limitations
-----------------

The requirements fix the key at 16-bit real and imaginary parts. That truncation alone gives an
error of 0.22 of the torus (rms) per product, which is what a random value would give, so a
bootstrapped sample does not decrypt. The model's bootstrap test (N = 1024, 630 steps, eight
ciphertexts) decrypts 8 of 8 with exact keys and exact products, and 1 of 8, chance level, with
the 16-bit key through this datapath.

The datapath has a limit of its own. The FFT-domain accumulators hold 32-bit parts, so the inverse
output has a step of 2^22 torus units, and ``half`` rounds half up, which adds a mean of
+2.8e-4 of the torus to every coefficient. Even with an exact key, 630 such products do not
decrypt. Both limitations stay listed until the requirements change the key format or the
accumulator width.

Work schedule
=============

The engine works in slots of 1,536 cycles. A slot is six frames of 256 cycles on a fixed grid
that starts with the reset. In frames 0 to 3 the transform takes the forward of one ciphertext
(A level 1, B level 1, A level 2, B level 2), and in frames 4 and 5 the inverse of the ciphertext
of the previous slot (column 0, then column 1). Four slots, one for each ciphertext of the batch,
make a rotation, which uses one GGSW. A batch of four ciphertexts takes S rotations, so
630 x 4 x 1,536 = 3,870,720 cycles. The figures of this section are for two lanes. At one lane
every one of them doubles (see *Size parameter*).

A slot whose ciphertext can't start runs as an idle slot: its forward frames are empty, the
inverse of the previous slot runs as usual, and the slot, rotation and key do not advance. A
ciphertext can start when it is loaded, its next mask value has arrived, the GGSW of the rotation
is complete in the key buffer, its previous step's write-back has finished, and ``CTRL.ENABLE`` is
set. With nothing to run and no inverse pending the engine waits, and the next slot starts on the
next frame boundary. Ciphertexts that a batch doesn't have (slot index n and above) are skipped.
With fewer than three ciphertexts the write-back of a ciphertext is still in progress when its
next slot would start, so the engine waits. Because it waits frame by frame rather than slot by
slot, a batch of one ciphertext takes a step every 3,584 cycles (2 1/3 slots), as the
``PRODUCT_CYCLES`` register shows.

A ciphertext's step runs from its first accumulator read, 16 cycles before its slot, to its last
write-back in the next slot. The step latency is 16 + 1,536 + 1,024 + 512 + L + W cycles, where L
is the transform latency (282 cycles) and W the write-back depth (2 cycles); it must stay under
4,000 cycles. The
testbench's workload run reads 3,372 cycles from ``STEP_LATENCY_MAX``.

A batch starts at a rotation boundary once the previous batch has finished its last rotation.
A finished ciphertext is sent east, and the next batch's ciphertext for that slot is taken from
the west once the old one has left.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - west port
     - ``pbs_in_port``
     - parses the west stream, writes accumulators into the store, keeps two mask words per slot
   * - accumulator store
     - ``pbs_acc_store``
     - eight banks; gives each bank pair to its owner of the moment (decomposer, write-back, west
       port or east port) as the sequencer assigns it
   * - decomposer
     - ``pbs_decomposer``
     - reads the rotated and unrotated streams with prefetch, subtracts, rounds and splits, sends
       level-1 digits to the transform and replays level-2 digits from the digit buffer
   * - transform engine
     - ``pbs_fft``
     - twist, 512-point pipeline of one or two lanes with delay lines, untwist; owns the two tables
   * - MAC
     - ``pbs_mac``
     - multiplies forward output by both key columns, accumulates in the FFT-domain accumulators,
       reads them back for the inverse
   * - write-back
     - ``pbs_writeback``
     - adds the inverse output into the accumulator words
   * - key port
     - ``pbs_key_port``
     - credit counter, GGSW index check, key double buffer; from release 1.1 also the two key
       error events (a word with no credit outstanding, a partly written half abandoned); from
       release 1.2 the index of each half's GGSW
   * - east port
     - ``pbs_out_port``
     - reads a finished accumulator and sends it east
   * - sequencer
     - ``pbs_sequencer``
     - slot, rotation and batch control, bank ownership, performance counters; from release 1.2
       the index that each key half must hold
   * - registers
     - ``pbs_apb_regs``
     - APB slave on ``apb_pclk``, handshake to ``core_clk``, table loading; from release 1.1 also
       the ``KEY_ERRORS`` counters beside the handshake's read answer
   * - wrappers
     - ``pbs_sram_1p``, ``pbs_rf_2p``, ``pbs_clock_gate``, ``pbs_sync``, ``pbs_reset_sync``
     - every macro, clock gate and synchronizer is instantiated through these

Release 1.1 adds the ``KEY_ERRORS`` register by a functional ECO on the layout of release 1.0
(ECO 1). The key port gives two single-cycle events from its own registers, and the register
block registers them where they arrive, about 270 um away on the south edge, and counts them in
two 16-bit saturating counters on its ``core_clk`` side, next to the multiplexer of the register
channel's read answer, which reads them under the channel's free command code 7. Each counter
runs in nibbles, with a registered flag for each nibble that is all ones, so that its carry
chain stays a few gates deep. A ``PERF_CLEAR`` write with [1] set clears them in the cycle in
which the core takes it, and a core reset clears them. The ECO adds 42 flops (the two counts,
their eight flags and the two registered events), which join the ``core_clk`` scan chains.
Nothing else of the units changes.

Release 1.2 repairs three defects by a second functional ECO, on the layout of release 1.1
(ECO 2). The sequencer names the index that each key half must hold (BK_r for the half of
rotation r, the next rotation's GGSW for the other), the key port records each half under the
index of its word 0 and loads the free half of the current rotation first, a slot starts only on
a half that holds the index wanted there, and a full half that holds another one is emptied. The
register block's core side takes no request after a core reset until the APB side has run five
``apb_pclk`` cycles out of reset, so that an APB reset that overlaps the core reset takes effect
before the copy of the registers. The core's ports are gated by the reset of its registers, and
the ports' own reset synchronizer is removed. The ECO adds 78 flops and removes 13.

Planned size
------------

The requirements estimate the block at about 85,000 cells. At ``LANES`` = 2, which the 1,536-cycle
product needs, the trial synthesis gave about 188,500, so the planned size is 190,000 synthesized
cells besides the macros, and the limits carry that figure. One lane gives about 138,000 cells and
3,072 cycles a product (run r06), so it comes no nearer the estimate than a factor of 1.6 and gives
up the throughput target. The frozen netlist (run r22) divides as follows, each unit's unnamed
gates counted with the registers that they feed (``make unit-size``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - macros
   * - transform, ``u_fft``
     - 136,096
     - 21,761
     - 17,454
     - 6
   * - MAC, ``u_mac``
     - 26,672
     - 2,904
     - 3,326
     - 16
   * - decomposer, ``u_decomposer``
     - 7,506
     - 2,765
     - 1,220
     - 2
   * - accumulator store, ``u_acc_store``
     - 5,590
     - 2,160
     - 907
     - 8
   * - key port, ``u_key_port``
     - 3,686
     - 1,227
     - 528
     - 8
   * - west and east ports
     - 4,238
     - 1,601
     - 687
     -
   * - write-back, sequencer, registers and reset synchronizers
     - 3,741
     - 918
     - 508
     -
   * - port buffers and tie cells
     - 2,165
     -
     - 99
     -
   * - total
     - 189,694
     - 33,336
     - 24,729
     - 40

The transform holds 72% of the cells. Its complex multipliers take 91,400 of them: the three
twiddle stages and the untwist of each lane (55,000), the constant factors, the ``TD``
multiplier, the twist and the twiddle generators. Each general one is a 32 x 32-bit complex product with
rounding, built from three partial-product arrays (a shared one and one for each part) with their
carry-save trees, and pipelined to meet 740.7 ps. The delays of 32 to 1 samples in each lane take another 26,700
cells and 8,300 of the registers, because the kit's smallest memory macro has 64 words, so those
lines are built from scan flip-flops. Together with the MAC's products with both key columns,
the multipliers and the short delays account for about three quarters of the block.

Accumulator banks
-----------------

Ciphertext q lives in banks 2q and 2q + 1. Word w of polynomial A (w < 256) is in bank
2q + (w[0] xor w[7]) at address w[7:1]; word w of B at address 128 + w[7:1] of the same bank.
Each bank takes one access a cycle. Read data is registered at the macro output, so a word
requested in cycle t is available in cycle t + 2.

The decomposer's two streams need every bank access of the 512 cycles of frames 0 and 1. Each
stream has an eight-entry prefetch queue that counts reads in flight, both start 16 cycles before
the slot, and a bank that both streams want goes to the stream with fewer words queued (the
unrotated stream on a tie). A simulation of this policy over all 256 values of a mod 256 shows no
missed cycle; four entries miss up to three cycles.

The write-back reads both banks of the two words that a pair of inverse cycles completes in one
cycle and writes both in a later cycle, reads and writes alternating, so it needs no queue.

Transform pipeline
------------------

The pipeline runs every cycle. Frames start on the 256-cycle grid; a frame's direction and tag
travel with it. The cross stage needs no delay, since both of its operands arrive in the same
cycle. Each lane then has single-path delay-feedback stages with delays 128, 64, 32, 16, 8, 4, 2
and 1: the 128 and 64 delays of the two lanes are the two-port delay-line macros, the shorter ones
are registers. The table ``TD`` is read every cycle by the cross stage. The table ``TW`` is read
by the forward twist on even cycles and by the untwist on odd cycles, since the untwist of one
slot overlaps the forward of the next for L cycles.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - organisation
   * - accumulator store
     - 8
     - fakeram_256x128
     - see *Accumulator banks*
   * - key double buffer
     - 8
     - fakeram_256x128
     - GGSW half g in banks 4g to 4g + 3, row r in bank 4g + r, address = output position p;
       word layout as the key stream
   * - FFT-domain accumulators
     - 16
     - fakeregfile_128x64
     - set s (0, 1), column c, lane l, position p in macro 8s + 4c + 2l + p[0] at address p[7:1];
       bits [31:0] real, [63:32] imaginary
   * - delay lines
     - 4
     - 2 x fakeregfile_128x64, 2 x fakeregfile_64x64
     - the 128 and 64 delays of each lane (one lane: see *Size parameter*)
   * - tables
     - 2
     - fakeram_256x64
     - ``TW`` and ``TD``, bits [31:0] real, [63:32] imaginary
   * - digit buffer
     - 2
     - fakeram7_128x64
     - level-2 digits of A and of B; two digit words per 64-bit entry, the even word in [31:0]

Every macro's clock is gated in its wrapper by its own access enable, and every macro output is
registered before any logic. The fakeregfile write masks are tied in the wrapper.

Clocks, resets and test
=======================

``core_clk`` drives the engine and ``apb_pclk`` only the register block. They meet at a request
and acknowledge handshake with held data, and at two-flop synchronizers for status levels.

Each reset input is synchronized in its own domain by two flip-flops, assertion and release
alike, so that every port and every register enters and leaves reset on a clock edge. From
release 1.2 the gates of the core's ports take the reset of its registers, so that both enter
and leave reset on one edge. All
functional registers reset synchronously from the synchronized reset, and every clock-gate
enable is forced on while it is asserted. The reset synchronizers are left out of the scan
chains. The minimum reset lengths and what each reset does alone are given in the interface
description.

Full scan uses 16 chains at 100 MHz, fifteen on ``core_clk`` and one on ``apb_pclk``. In mode
``shift``, ``scan_en`` and ``test_mode`` are 1, the clock gates pass the clock through their test
input, and the synchronized resets are held inactive.

Floorplan
=========

The outline is frozen, because the top level places 32 copies of this footprint. The die is
362.208 x 258.660 um and the core 353.568 x 250.020 um, 4.32 um inside it on every side (926
rows). It was derived from the netlist signed off in run r20 (24,634 um2 of cells and 30,123
um2 of macros): a rectangle of 1.4:1, wider east to west, in which the cells and the macros
fill 62% of the core gives a die of 362.124 x 258.660 um. The width was then moved to the
nearest value at which a copy mirrored east to west (MY) keeps the top level's M7 tracks, as
below, and the die area stays within the goal of 93,700 um2 (93,689 um2). The flow reads the
outline from the block's settings and no longer derives it from each netlist. The floorplan
check still reports the utilization against 62% and the aspect ratio against 1.4:1 and fails a
layout more than 1 point or 0.01 away, or one whose die differs from the frozen outline.

M7 is vertical, with a pitch of 0.064 um from x = 0.016 um. In each group of three tracks the
block keeps the first two and leaves the third, x = 0.144 + 0.192 k, to the top level. A copy
is placed on a grid of 2.88 um, a multiple of every routing pitch of the kit (0.036, 0.048,
0.064 and 0.080 um of M3 to M9) and of the 0.192 um track group, so in R0 each of the block's tracks lands
on the top's track of the same index. In MY a block point x lands at X + W - x, and the left
tracks land on the top's third tracks exactly when W - 0.160 is 0.128 more than a multiple of
0.192 um, that is when W = 0.096 + 0.192 n. The r20 width, 362.124 um, misses this by 0.084 um;
362.208 um (n = 1,886) is the nearest width that meets it. MX and the rotations are not allowed.
The integration notes give the placement grid and where the edge pins land in each orientation.

The macros follow the data loop:

* the eight accumulator banks in two rows of four at the west ends of the north and south edges,
  with the west port, the decomposer and the write-back between them;
* the eight key banks in a row along the north edge, above the MAC and beside the north pins;
* the sixteen FFT-domain accumulators in two rows at the east edge, under the MAC;
* the four delay lines in the middle, between the accumulator store and the FFT-domain
  accumulators;
* the digit buffers and the two tables along the south edge, the digit buffers beside the
  decomposer and the tables under the transform, near the APB pins.

Every macro stands upright. The kit's macros have their pins on M4 along one edge inside an M4
obstruction, and a macro laid on its side can only be reached through a via that overlaps the
obstruction, which the router leaves as a short. Facing pairs share an 18 um channel in front of
their pins, kept free of standard cells in global placement, for the hold buffers of the macro
inputs.

The east port stage stands at its pins. The FFT-domain accumulators cover the east edge from
y = 63 to 134 um and the key banks from y = 170 um up, so the 131 ``out_`` pins are placed on
M4 in the MAC band between them, four tracks apart, from ``out_valid`` at y = 140.1 um to
``out_data[0]`` at y = 165.0 um. The 132 registers behind the port's clock gate are fixed before
global placement in two columns 3.2 and 6.0 um inside the core's east edge, each beside its pin
and with the cell that drives the pin (an inverter, or for ``out_valid`` the gate with the port
reset). The clock gate stands beside ``out_ready`` with the two gates of its enable. The long
wire from the skid queue, which stays beside the accumulator store, then lies before the
registers and is timed inside the block.

The power grid is a mesh from the rails to the bumps:

* M1 and M2 rails under every row;
* vertical M7 straps of the minimum width, 0.032 um, VDD and VSS alternating every 1.344 um,
  each on the first of the block's two tracks in a group of three, so that none comes within a
  wire and a spacing of the top level's M7 tracks; every rail joins every strap of its net by a
  single-cut stack;
* horizontal M8 straps and vertical M9 straps, 2 um wide (the widest that the deck allows) and
  1 um apart, each net every 6 um, so that each net covers a third of each layer;
* over each macro, M7 straps on every track group (VDD and VSS alternating every 0.192 um, on
  the block's own tracks) from the macro grid, which join its M4 supply bars by single-cut
  stacks and M8 above; a 64x64 register file of the delay lines draws 8.9 mW (6.9 mW by its
  Liberty view and the 2 mW that the specification adds), and with the straps of the core grid
  alone it read 4.1% of drop.

The M7 straps are there because a mesh of M8 across M9 cannot reach the rails through stacks
alone: every stack from a rail to M9 passes M8, and under the other net's M8 straps the rails
are left unconnected. M7 is the lowest layer that crosses the rails and lies under M8. Outside
the macros the straps take about 7% of the block's M7 tracks (264 of 3,788), while the routed
signals use about 15% of the block's M7 track length (140,800 um), so they cost the routing
little. Over the macros they take every other track of the block's, where signals only pass
over the macros and M5 and M6 stay free. Where the core grid's straps meet a macro grid's, a
strap end can fall inside an M8 strap of its net; the V7 arrays whose cuts reach such an end
(59) are removed after the grid is built, since the deck wants 11 nm of M7 beyond a V7 cut.

The block's supply pins are its M9 straps. On the bench's workload at the typical corner the
block takes about 230 mW by its instances' Liberty views, 2.5 W/mm2 of die; the drop analysis
adds the specification's 4 mW for each 256x128 RAM and 2 mW for each other macro, 342 mW in all
(3.7 W/mm2). Fed at the bumps, the drop is 2.41% on VDD and 2.72% on VSS on the frozen outline
(the sign-off command's IR check, release run r25; 2.40% and 2.62% in the whole run r20). VSS has the
least margin:
the bumps nearest the die's four corners are all VDD, and the south-east corner lies 38 um east
of the last bump column and about 80 um from the nearest VSS bumps. The earlier grids read 43%
and 57% (M9 straps fed through the rails alone) and 4.13% and 3.54% (the mesh without the straps
over the macros). The flow's own estimate (``make ir-estimate``) reads 1.96% and 2.29% on this
grid.

Layout flow
===========

The block is placed, given its clock trees, routed globally and then in detail, repaired on its
extracted routes and filled, each stage in a session of its own. Until the routes are extracted,
wire parasitics are estimated from one unit resistance and capacitance for each routing layer,
and every stage repairs setup at SS against a margin for what the later stages will see.

Wire parasitics
---------------

The unit R and C of M2 to M7 in the technology set-up are OpenRCX's averages on the routed
block, measured on the layout with the M7 straps over the macros (run r19). OpenRCX extracts
the final routed DEF with the kit's rules and one resistor for every wire shape and via. On each
layer, the resistance and the capacitance (ground and coupling) of the wire segments of signal
and clock nets are summed and divided by the drawn length of those segments, which is the
length that OpenRCX takes for their resistance. The set-up's values must
lie within 5% of these averages on every layer (``make check-rc``). The flow itself times the
routed block on the router's own extraction from the same rules, which keeps no shapes of its
nodes, so OpenRCX runs for this measurement alone.

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C (fF/um)
   * - M2
     - 29.71
     - 0.1616
   * - M3
     - 31.29
     - 0.1428
   * - M4
     - 18.04
     - 0.1731
   * - M5
     - 18.99
     - 0.1597
   * - M6
     - 11.88
     - 0.1666
   * - M7
     - 12.51
     - 0.1781

Stage margins
-------------

A stage's setup slack less its margin is its prediction of the slack after extraction. The
margin of each stage is the mean, over the stage's 200 worst setup endpoints at SS in mode
``func``, of the stage's slack less the extracted slack of the same endpoints on the final
layout, taken over the runs with the measured layer RC and rounded to 5 ps. The mean gap between
the prediction and the extracted slack must stay within 20 ps at every stage
(``make check-margins``).

The clock tree reads about 40 ps worse than extraction, partly because the later stages still
repair its worst endpoints, so its repair stops well short of zero slack. The global route keeps
a margin of 5 ps, although it measured -10 ps on average, because the mean is not what closes
timing. With margins of 0 and -5 ps its repair ended within 3 ps of zero, the worst endpoint
after detailed routing read 12 to 14 ps worse, and the ECO stage, which aims 5 ps past zero,
could not recover that. A margin of 5 ps is the most that keeps the mean gap within 20 ps on
every correlation run. The detailed route is timed on its own extraction and keeps no margin.
Its gap is what the ECO stage gains, 12 to 18 ps where the ECO had to repair.

.. list-table::
   :header-rows: 1

   * - stage
     - wires timed as
     - setup margin (ps)
   * - detailed placement
     - placement estimate
     - -5
   * - clock tree
     - placement estimate, propagated clocks
     - -40
   * - global route
     - global routes
     - 5
   * - detailed route
     - extraction of the detailed routes
     - 0

Size parameter
==============

``LANES`` sets the number of transform lanes, 2 (the default) or 1. The arithmetic of this
specification does not depend on it, and the east output is the same at both values. One lane
carries the 512 samples of a frame in 512 cycles: input sample n in cycle n, and output element
p of lane l in cycle 256 l + p. The frame and the slot take twice as many cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - frame
     - 256 cycles
     - 512 cycles
   * - slot, and one external product in steady state
     - 1,536 cycles
     - 3,072 cycles
   * - batch of four ciphertexts and 630 steps
     - 3,870,720 cycles
     - 7,741,440 cycles
   * - step of a batch of one ciphertext
     - 3,584 cycles
     - 7,168 cycles
   * - transform latency L
     - 282 cycles
     - 538 cycles
   * - step latency, 16 + 2 slots + L + W
     - 3,372 cycles
     - 6,700 cycles
   * - limit on the step latency
     - 4,000 cycles
     - 8,000 cycles

Transform at one lane
---------------------

The cross stage becomes a delay-feedback stage with a delay of 256. Sample n waits in the line
for sample n + 256, u[n] leaves at once, and the difference goes back into the line, so the stage
emits u[0] to u[255] and then the differences in the first half of the next frame. The stage
computes ``half`` and ``wrap32`` exactly as the cross stage does. The ``TD`` multiplier follows
it and takes the factor (2^30, 0) for the elements of u, since cmul by that factor returns its
operand unchanged, and ``TD[n]`` (conjugated in the inverse) for difference n. ``TD`` is read only
for the differences. The 256-point stages of lane 0 then take u and v as two frames of 256
elements.

A forward frame carries every digit word twice. The transform takes digit positions 0 and 2
(sample m) in cycle m and positions 1 and 3 (sample m + 256) in cycle 256 + m, with the twist
factor f(m) or f(m + 256). The twist table is read again in each half frame, at the address that
two lanes use once. An inverse frame carries frequency k in cycle k. The untwist takes g(n0) and
g(n0 + 256) in the first half of the output frame and g(n0 + 1) and g(n0 + 257) in the second,
and its table reads are also made in both halves.

The line of 256 samples is made of the lane 1 macros of two lanes, so that the 256-point stages
keep their own macros and registers:

.. list-table::
   :header-rows: 1

   * - delay
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - 256
     -
     - one fakeregfile_128x64, one fakeregfile_64x64 and 64 registers in series
   * - 128
     - one fakeregfile_128x64 in each lane
     - one fakeregfile_128x64
   * - 64
     - one fakeregfile_64x64 in each lane
     - one fakeregfile_64x64
   * - 32 to 1
     - registers in each lane
     - registers

Decomposer at one lane
----------------------

The decomposer reads every accumulator word twice, once for each half of its frame, so that its
streams again book both banks of the pair in every cycle of frames 0 and 1. It sends the whole
digit word in both halves, and the transform picks the positions. Because no bank access is free
while the streams pop, a word lost to a collision is never made up, and one lane meets twice as
many bank seams in a frame. With eight entries 2,032 of the 2,048 mask values miss a pop. Each
stream therefore has sixteen entries and issues at most twelve words ahead, which misses no pop
for any mask value. Level-2 digits are written on the first pass, and each digit-buffer entry is
read once in each half of a level-2 frame.

MAC at one lane
---------------

Element p of lane l arrives in cycle 256 l + p. The MAC reads key word p of the row in both
halves of the frame and takes the two fields of lane l, so the key buffer and the key stream keep
their layout. It forms the two column products of the one lane and reads and writes macros
8s + 4c + 2l + p[0] of both columns. The inverse unload reads frequency k in cycle k of each
column frame, from macro 8s + 4c + 2 (k mod 2) + k[8] at address br7(k[7:1]).

Write-back at one lane
----------------------

The pair of output cycles 256 l + 2t and 256 l + 2t + 1 completes one accumulator word,
2 br7(t) + l: the even element adds into positions 0 and 2 and the odd one into positions 1 and
3. The write-back reads that word from bank side l xor t[0] two cycles after the even element's
side-band and writes it two cycles after the odd element, so reads and writes still take turns.

Reference model
===============

``model/pbs_model.py`` implements this specification bit for bit, and its tests check the
transform against exact arithmetic. ``model/gen_cases.py`` writes the test cases in
``tests/cases/``, which the testbench reads.
