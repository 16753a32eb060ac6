====
Runs
====

Each row is a run that decided something. Slack is at the SS corner in mode ``func`` with 5% OCV
and the specification's uncertainty, before clock-tree synthesis unless the stage says otherwise.
Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - `trial synthesis <r01_trial_synthesis.rst>`_
     - c27f0b4
     - synthesis
     - 224,731
     - 26,801
     - -287 (estimate)
     -
     -
     -
     -
   * - `first placement <r02_first_placement.rst>`_
     - c70d730
     - detailed placement
     - 247,217
     - 31,410
     - -79.5
     - -2,579
     - +23.8
     - routable, 1% over 100%
     -
   * - `first route <r03_first_route.rst>`_
     - 56b84a1
     - final (routed, filled, extracted)
     - 257,617
     - 32,460
     - +6.6 (sign-off +7.6)
     - 0
     - +12.0 at FF (sign-off +7.4)
     - 304 gcell edges over the adjusted capacity, all with free tracks
     - 0
   * - `testbench, coverage and mutants <r04_function_checks.rst>`_
     - a79165f, fe9a434
     - RTL checks
     -
     -
     -
     -
     -
     -
     -
   * - `clean build <r05_clean_build.rst>`_
     - fe9a434
     - final (routed, filled, extracted)
     - 220,472
     - 29,740
     - -3.1
     - -22.7
     - +11.0 at FF
     - none beyond the real capacity
     - 0
   * - `mutants after the survivors' tests <r07_mutants.rst>`_
     - e68e709
     - RTL mutants, 28 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     -
   * - `one transform lane <r06_lanes.rst>`_
     - a2165b0
     - synthesis, ``LANES`` = 1 and 2
     - 137,712 at one lane, 191,006 at two
     - 18,605 and 24,891
     - -299 and -297 (estimates)
     -
     -
     -
     -
   * - `east port registered <r11_east_port_route.rst>`_
     - 10efb26
     - final (routed, filled, extracted)
     - 221,195
     - 29,862
     - +8.2
     - 0
     - +10.2 at FF
     - none beyond the real capacity
     - 0
   * - `flow gate and equivalence <r10_flow_gate.rst>`_
     - 10efb26
     - final, flow gate, equivalence
     - 221,195
     - 29,862
     - +8.2
     - 0
     - +10.2 at FF
     -
     - 0
   * - `layer RC and stage margins <r09_correlation.rst>`_
     - 97077d2 (runs A to D at cce0578, 1ffd0a1, ded683f, e87a827)
     - final (routed, filled, extracted), OpenRCX per layer
     - 217,173
     - 29,610
     - +4.6 (-15.2 to +8.2 over the five runs)
     - 0
     - +11.1 at FF
     - 163 gcell edges over the adjusted capacity
     - 0
   * - `scan shift and clock skew <r08_own_checks.rst>`_
     - layout of bd80578 (netlist from an uncommitted RTL)
     - own checks on the final layout
     -
     -
     -
     -
     -
     -
     -
   * - `equivalence in two proofs <r12_equiv.rst>`_
     - 53ce6bb on the build at 97077d2
     - final, equivalence
     - 217,173
     - 29,610
     - +4.6
     - 0
     - +11.1 at FF
     -
     - 0
   * - `whole sign-off run <r13_whole_signoff.rst>`_
     - 97077d2 (configuration b7157cf)
     - final; whole sign-off run stopped before its end
     - 217,173
     - 29,610
     - +4.0 (sign-off)
     - 0
     - +10.6 at FF (sign-off)
     - 163 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; DRC not finished
   * - `static IR drop at the bumps <r14_ir_drop.rst>`_
     - 97077d2; grid trial at 9021ce7
     - sign-off IR; floorplan of a changed grid
     -
     -
     -
     -
     -
     -
     -
   * - `supply mesh <r15_supply_mesh.rst>`_
     - aed51a6 to 5bcbae1
     - final (routed, filled, extracted), own checks
     - 220,228
     - 29,922
     - +4.8
     - 0
     - +10.7 at FF
     - 291 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
   * - `whole sign-off run on the supply mesh <r16_whole_signoff.rst>`_
     - 5bcbae1
     - final; whole sign-off run ended: FAIL on two stale pending rows, open on IR drop (4.13% and
       3.54%)
     - 220,228
     - 29,922 (sign-off)
     - +10.0 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 291 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; DRC deck passes (stock classes only)
   * - `M7 straps over the macros <r17_macro_straps.rst>`_
     - f37633d (layout rebuilt identically by b9fa53f in a CI rehearsal)
     - final; sign-off grid, power and IR (pass), slack, electrical, parasitics, corners, LVS and
       DRC (fails V7.M7.EN.1, 3 markers)
     - 219,465
     - 29,853
     - +2.4 (sign-off +11.6)
     - 0
     - +10.2 at FF (sign-off +9.7)
     - 536 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; DRC deck: 3 markers of V7.M7.EN.1, none after 316e0b0
   * - `mutant 14 and a product near rounding <r18_mutant14.rst>`_
     - 5621648
     - RTL mutants, 29 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     -
   * - `RC table and a whole sign-off run <r19_whole_signoff.rst>`_
     - dbf0a7b (layout rebuilt identically by 442ce93 in a CI rehearsal)
     - final; whole sign-off run: SIGNOFF PASS, 28 checks passed
     - 217,840
     - 29,707
     - +5.5 (sign-off +11.2)
     - 0
     - +10.4 at FF (sign-off +10.4)
     - 483 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; routing, DRC deck (stock classes only) and LVS pass
   * - `transform rows in vector form and a whole sign-off run <r20_vector_rows.rst>`_
     - 93befb6 (layout rebuilt identically by 3d2eb78 in a CI rehearsal)
     - final; whole sign-off run: SIGNOFF PASS, 28 checks passed
     - 216,440
     - 29,471
     - +2.0 (sign-off +4.0)
     - 0
     - +10.4 at FF (sign-off +10.0)
     - 1,638 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; routing, DRC deck (stock classes only) and LVS pass
   * - `delay correlation and the edges of the compared paths <r21_correlation_cause.rst>`_
     - efdbde5, 31d3c67 (study on the layouts of r20 and r23)
     - global route to ECO on copies; check-correlation
     -
     -
     -
     -
     -
     -
     -
   * - `frozen outline and short port paths: the first build <r22_frozen_outline.rst>`_
     - a654c05
     - final; stopped before the sign-off command
     - 215,509
     - 29,435
     - -24.3
     - -112.2
     - +11.2 at FF
     - 712 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
   * - `wire-length cut and a one-round ECO keep-back <r23_wire_length.rst>`_
     - cd5b406
     - final; sign-off physical checks (slack, electrical, IR, power and others) and own checks
     - 220,692
     - 29,604
     - +4.9 (sign-off +12.3)
     - 0
     - +11.6 at FF (sign-off +11.2)
     - 605 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations; DRC deck and LVS not run
   * - `east port stage at its pins <r24_east_port_pins.rst>`_
     - aa05079
     - final; floorplan, route, correlation, margin, scan-shift and clock-skew checks
     - 224,551
     - 29,897
     - +3.3
     - 0
     - +10.9 at FF
     - 1,910 gcell edges over the adjusted capacity
     - 0 router violations
   * - `release run <r25_release.rst>`_
     - 1458ac1 (built from an empty folder; layout equal to r24's)
     - final and views; whole sign-off run: SIGNOFF PASS, 29 checks passed, every own check passed
     - 224,551
     - 29,897
     - +3.3 (sign-off +10.9)
     - 0
     - +10.9 at FF (sign-off +10.4)
     - 1,910 gcell edges over the adjusted capacity
     - 0 router violations; routing, DRC deck (stock classes only) and LVS pass
   * - `release run of 1.1 <r26_release_1_1.rst>`_
     - 86506b6 (built from an empty folder; release 1.0's layout equal to r25's)
     - ECO 1 on the 1.0 layout, final and views; whole sign-off run under the ECO's configuration: PASS, 30 checks passed, every own check passed
     - 225,212
     - 29,957
     - +3.3 (sign-off +10.0)
     - 0
     - +10.9 at FF (sign-off +10.4)
     - the release's; the ECO routes 1,411 nets again
     - 0 router violations; routing, DRC deck (stock classes only) and LVS pass
   * - `flow gate: a dropped ECO round's router report and the SLVT share <r27_gate_checks.rst>`_
     - 8c53300 (layouts)
     - release 1.0's and ECO 1's final layouts, flow gate with its two new checks
     - 224,551 (ECO 1: 225,212)
     - 29,897
     - +3.3
     - 0
     - +10.9 at FF
     -
     - 0 router violations
   * - `release run of 1.2 <r28_release_1_2.rst>`_
     - 4a64948 (releases 1.0 and 1.1 built from an empty folder, both equal to their releases)
     - ECO 2 on the 1.1 layout, final and views; sign-off under the ECO's configuration stopped with routing unfinished: 28 checks passed, no verdict; every own check passed
     - 225,760
     - 30,027
     - +0.5 (flow)
     - 0
     - +7.3 at FF (flow)
     - the release's; the ECO routes 1,650 nets again
     - 0 router violations; DRC deck and LVS pass; routing check not ended
   * - `whole sign-off of release 1.2 <r29_release_1_2_signoff.rst>`_
     - 3b62464 (run r28's layout)
     - ECO 2's final layout and views; whole sign-off under the ECO's configuration: PASS, 30 checks passed, every own check passed
     - 225,760
     - 30,027
     - +0.5 (sign-off +7.3)
     - 0
     - +7.3 at FF (sign-off +5.5)
     - the release's; the ECO routes 1,650 nets again
     - 0 router violations; routing, DRC deck (stock classes only) and LVS pass
