==============================================
Equivalence of the final netlist in two proofs
==============================================

``make equiv`` proved ``6_final.v`` against the RTL in one job. On the layout at 10efb26 that job
ended with no answer after 3,600 s at two threads (run r10), although the synthesized netlist of
the same build was proved in 185 s. CI therefore failed at its last step on every routed build.

Cause
=====

Between synthesis and the final layout every one of the 33,333 flip-flops keeps its instance
name. 33,327 of them become scan flops and six stay plain. The clock tree, however, clones
clock gates, and a clone is a latch of its own:

.. list-table::
   :header-rows: 1

   * - build
     - clock gates after synthesis
     - clock gates in ``6_final.v``
     - clones
   * - layout at 10efb26
     - 102
     - 317
     - 215
   * - build at 97077d2
     - 102
     - 351
     - 249

A job that compared the synthesized and the final netlist of 10efb26 register by register
stopped after 100 s and named the clones as registers without a partner. The one job against
the RTL is guided by the synthesis stages, which end at the synthesized netlist. Its log shows
that the checker gave up these stages after half of its budget and did not converge without
them. The clones do not explain that alone, because the same job with every clock gate read as
the enable of its flip-flops (so that no clone holds state) also gave up the stages, after about
1,380 s, and was stopped at 1,505 s without an answer (7.3 GB). The log does not say which
part of the final netlist the stages fail on.

Fix
===

The proof now goes through the synthesized netlist, in two jobs that always both run:

1. the RTL against the synthesized netlist, guided by the synthesis stages, as in the job that
   passed in r10;
2. the synthesized netlist against ``6_final.v``, gate to gate, without hints.

Both jobs hold ``scan_en`` and ``test_mode`` at 0, remove the scan outputs, take both clocks and
assert both resets for 8 core cycles at the start, and both let the registers of the two sides
relate freely. Step 2 finds its relation within about 3 minutes, since the names of the
flip-flops are the same on both sides and the netlists differ only locally.

A pass of either job means that every power-up of its second design, started from the held
reset with the scan controls low, drives the outputs and the macro pins as some power-up of its
first design does (an x of the RTL may take any value). This relation is transitive. The two
jobs make the same assumptions, and one copy of the synthesized netlist is the second design of
step 1 and the first design of step 2, so every power-up of the final netlist drives the
outputs and macro pins as some power-up of the RTL. This is the claim of the single job. The
target fails when either job fails or gives no answer. The job keys are given in the tools
README, section Equivalence.

A register-by-register comparison of step 2 with the clock gates read as enables was proved in
15 s, but it rests on an assumption that the present claim does not make (that each gate's
latch acts as an enable), so it was not adopted.

Results
=======

.. list-table::
   :header-rows: 1

   * - layout
     - check
     - threads
     - result
     - wall time, peak memory
   * - 10efb26
     - one job, RTL against ``6_final.v`` (r10)
     - 2
     - no answer (exit 2)
     - 3,600 s, 8.2 GB
   * - 10efb26
     - step 1, RTL against the synthesized netlist
     - 2
     - equivalent (exit 0)
     - 161 s, 4.8 GB
   * - 10efb26
     - step 2, synthesized netlist against ``6_final.v``
     - 2
     - equivalent (exit 0)
     - 194 s, 2.4 GB
   * - 97077d2
     - step 1
     - 4
     - equivalent (exit 0)
     - 104 s, 5.4 GB
   * - 97077d2
     - step 2
     - 4
     - equivalent (exit 0)
     - 137 s, 2.4 GB
   * - 97077d2
     - ``make equiv`` as a whole
     - 4
     - exit 0
     - 246 s, 5.4 GB

Both layouts compare 167 outputs and 5,438 macro pins. At 97077d2 the RTL holds 33,457 stores,
the synthesized netlist 33,435 and the final netlist 33,684. Each job has a budget of 1,200 s
and 10 GB, so the target ends within 40 minutes at most. The verdict lines of these runs and of
the trials above are kept with the tools' log excerpts.

The run at 97077d2 used the synthesized netlist, its stages and ``6_final.v`` of a full build at
that commit (217,173 cells, setup +4.6 ps at SS, hold +11.1 ps at FF, no router violation),
copied into a scratch build folder with their checksums checked. ``make equiv`` ran there in a
checkout at 53ce6bb, whose RTL, design file and block setup match 97077d2, with make told not
to remake ``6_final.def``.

Faults
======

Two faults were put into copies of the final netlist at 97077d2, one gate each:

.. list-table::
   :header-rows: 1

   * - fault
     - result of step 2
     - wall time
   * - the AOI21 that drives ``key_credit`` made an OAI21
     - not equivalent (exit 1), ``key_credit`` named as the point that differs
     - 82 s
   * - an AND2 before ``u_out_port.g_queue[0].entry_word[118]`` made an OR2, run through
       ``make equiv``
     - no answer (exit 2) when the search for a relation used up its share of the budget,
       with the five registers of bit 118 in the east port named as the points that differ;
       step 1 passed and ``make equiv`` failed
     - 737 s

The second fault lies behind the whole datapath, and the checker found no trace from reset that
shows it within its share of the budget. It still fails the target, since only exit 0 passes.

Not checked
===========

Glitches on clocks and resets and the crossings between the two clocks are left out of both
jobs, as before. Scan mode is not covered, since the scan controls are held low; the scan
shift simulation covers the chains (run r08). ``make ci`` as a whole was not run. The row
``equiv_final`` in ``signoff/pending`` still lists the undecided proof.
