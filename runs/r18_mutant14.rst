=====================================
Mutant 14 and a product near rounding
=====================================

Survivor 14 of the mutant draw (runs r07 and r16) inverts bit 4 of ``a & c`` at
``pbs_fft_csa.sv:59`` in ``u_fft.u_lane0.u_twiddle1.u_tree_im``, the tree that sums x.re a for
the imaginary part of lane 0's first twiddle multiplier. The mutated cell is in level 1, group 3
of the 18-row tree, whose inputs are the carry row of rows 12 to 14 and the sum and carry rows of
rows 15 to 17. Rows 12 to 16 start at bit 24 or above, and the constant row has no bit below 31,
so all three inputs are 0 at bit 4 for every operand. The inverted term then always sets bit 5 of
that carry row, and the imaginary sum of every product grows by exactly 32. Run r07 described a
move of 32 within a window on either side of the rounding point. In fact it only moves upwards, so
the rounded part changes exactly when the low 30 bits of the exact sum x.re w.im + x.im w.re lie in
2^29 - 32 to 2^29 - 1. That is 2^-25 of the operands, as r07 estimated. Products with the factors
``R[0]`` and ``R[64]`` have their low 30 bits at 0 and never get there.

The multiplier forms 1,536 products a step (four forward and two inverse frames of 256), of which
1,128 have another factor. Over the eleven runs that is about 1.6e5 products, 1.2e5 of them with
another factor, so about 0.004 would be expected in the window. A replay of every case through the
model puts the closest product 3,647 units below the rounding point (``masks``, ciphertext 0), and
no other case came closer than 9,364.

Construction
============

The first step of ciphertext 2 in ``rot`` has mask value 1. With that rotation the accumulator
fixes every difference, and through it every digit, so the generator now sets four digits of
accumulator A (cases description, *Product near a rounding step*). Digit pairs for samples 5 and 69
of frame A level 1 are found by a meet-in-the-middle search. The path from the twisted input to the
twiddle is linear, so each pair adds a fixed part to the sum modulo 2^30. The other differences
keep their drawn values. The model gained ``radix4``, ``twiddle_factor`` and ``twist_lanes`` for
this, split out of the transform without changing any result, and every other file that the
generator writes is unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - product
     - first step, frame A level 1, element 69 of lane 0 (k1 = 0, k2 = 1, n3 = 5)
   * - digits at coefficients 5, 69, 517, 581
     - -3, 14, 74, -127 drawn; 26, -102, 1, 99 set
   * - operand and factor ``R[10]``
     - (3,715,737, 2,700,415) and (1,041,563,127, -260,897,982)
   * - exact imaginary sum
     - 1,843,224,406,654,971, low 30 bits 2^29 - 5
   * - rounded imaginary part
     - 1,716,636, and 1,716,637 with 32 more
   * - changed files
     - ``rot/in.hex`` (the 256 words of ciphertext 2's polynomial A), ``rot/out.hex`` (its 512
       words)

A copy of the model in a scratch script added 32 to that multiplier's imaginary sum in every
product of every step. Ciphertext 2 then differs in 103 coefficients (27 words) after its first
step and in all 2,048 coefficients after its four steps, and no other ciphertext of any case
changes. The first wrong values in simulation are those that this copy gives.

Results
=======

The bench was built with the sign-off's Verilator options (Verilator 5.046, ``--x-initial unique``,
the project's cell and macro models) twice, once on the RTL and once with a mutated copy of
``pbs_fft_csa.sv`` kept in the build folder, which inverts the bit only in the instance named
above. The mutated copy was also run on the previous cases through ``+cases=``.

.. list-table::
   :header-rows: 1

   * - check
     - before (088a65e)
     - after (5621648)
   * - ``rot``, RTL
     - pass, 38,324 cycles
     - pass, 38,324 cycles
   * - ``rot``, mutated copy
     - pass
     - fail from east word 1,024 (ciphertext 2, polynomial A, word 0)
   * - other ten runs (cases unchanged), RTL and mutated copy
     - not run
     - pass
   * - closest product to the window
     - 3,647 units below
     - 5 units below, inside
   * - sign-off, survivor 14
     - survived (r16)
     - caught by ``test=rot``
   * - sign-off draw, all modules
     - 28 of 30 (r16)
     - 29 of 30
   * - sign-off draw, control logic
     - 18 of 20 (r16)
     - 18 of 20

.. code-block:: text

   ERROR east word 1024 (batch 0, ciphertext 2, polynomial A, word 0): coefficient 0 expected 88b8e410 seen 8f78e410 (cycle 35649)
   BENCH FAIL: 41 errors

``signoff run signoff/pbs_core.toml --only mutants -j 2`` on commit 5621648 in 1,367 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1367 s
   14,all,caught,test=rot,"rtl/pbs_fft_csa.sv:59: bit 4 of 'a & c' inverted in '(a & b) | (a & c)', ..."

The draw holds the same mutants as before, by number and change. The survivors left are 22, 91
and 94. Mutants 96 and 104 are now reported as caught by other runs (``long`` and ``workload``). ``python3 -m pytest
tests/test_model.py`` passes 38 tests in 27 s, including the new check that the committed ``rot``
case keeps the product in the window. On the previous ``rot`` case that check fails (the product
lies 102,821,645 units above the rounding point).

What was not checked
====================

The sign-off's bench, coverage and gate-level checks were not run. The simulated time of ``rot`` is
unchanged, and the eleven runs took 47 s of wall time together on the loaded machine, which is not
a measurement of the budget. ``LANES`` = 1 was not run. The case catches an error that raises this
one sum by 5 units or more. A smaller or downward error, or one in the real part or in another
multiplier, still needs a product of its own near a rounding step.
