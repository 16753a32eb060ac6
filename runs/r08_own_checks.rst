=============================================
Scan shift and clock skew on the final layout
=============================================

The two checks of the project's own that the sign-off command does not make were run on the final
layout in ``build/flow/pbs_core``, which was built from commit bd80578 of main plus the fixes that
had landed by then. Its flow scripts and constraints are those of 48fd107, but the synthesized
netlist it was placed from predates the transform RTL of a79165f (its RTL checksums match no
commit), so the layout is not recorded as built at 48fd107. Inputs were ``6_final.v``, ``6_final.def``
and ``6_final.spef``, all written at the final stage.

Scan shift
==========

``scripts/scan_shift.py`` traces every chain in the netlist from ``scan_in[k]`` through the hold
buffers and inverters to ``scan_out[k]``, checks that the DEF holds the same chains, and writes a
testbench for the simulator. Each standard cell is modelled from the function in the kit's Liberty
(the typical set of every Vt), with the registers on non-blocking updates so that the zero-delay
clock tree cannot let a bit pass two flops on one edge. The kit's own Verilog models were not
tried. The clock gates and macros use the models in ``tb/models``. With
``scan_en``, ``test_mode`` and both resets held high, each clock runs alone at 10 ns while its
chains take a walking one and then a random pattern, each of the longest chain's length plus 64
cycles. A chain passes when its output equals its input exactly its traced length later, with the
inversion that its QN outputs and inverters predict.

.. code-block:: text

   chain  clock     length inversions parity shifted  result
   0      core_clk    2186       2186 even      2186  pass
   1      core_clk    2187       2203 odd       2187  pass
   11     core_clk    2186       2532 even      2186  pass
   15     apb_pclk     179        179 odd        179  pass
   scan_shift: 16 chains, 0 misses

All 16 chains pass. The fifteen ``core_clk`` chains hold 2,186 or 2,187 flops and the ``apb_pclk``
chain 179, which covers all 32,980 scan flops. The six plain flops are the reset synchronizers.
The whole check took 59 s (the netlist, DEF and Liberty reading 35 s, the simulation of 4,988
cycles 22 s at two threads) and at most 0.9 GB.

Clock skew
==========

``scripts/clock_skew.py`` lists every register, clock-gate and macro clock pin with the clock
port that reaches it through the tree, and ``scripts/clock_skew.tcl`` reads the rising-edge
arrival at each of them in OpenSTA, from the netlist and the extracted parasitics with the mode's
constraints and propagated clocks, one session for each mode and corner. Figures are late
arrivals with the 5% derate of the constraints. Min, max, mean and skew are taken over register
and macro clock pins, and the macro column gives the mean of the macro pins less that of the
registers.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - registers
     - gates
     - macro pins
     - min (ps)
     - max (ps)
     - mean (ps)
     - skew (ps)
     - macros against registers (ps)
   * - func
     - SS
     - ``core_clk``
     - 32,805
     - 354
     - 60
     - 333.4
     - 374.9
     - 350.2
     - 41.5
     - +2.6
   * - func
     - TT
     - ``core_clk``
     - 32,805
     - 354
     - 60
     - 248.1
     - 277.6
     - 261.2
     - 29.6
     - 0.0
   * - func
     - FF
     - ``core_clk``
     - 32,805
     - 354
     - 60
     - 199.6
     - 223.9
     - 212.2
     - 24.4
     - -1.8
   * - func
     - SS
     - ``apb_pclk``
     - 181
     - 0
     - 0
     - 107.6
     - 111.3
     - 109.9
     - 3.7
     -
   * - func
     - TT
     - ``apb_pclk``
     - 181
     - 0
     - 0
     - 78.3
     - 81.3
     - 80.4
     - 3.1
     -
   * - func
     - FF
     - ``apb_pclk``
     - 181
     - 0
     - 0
     - 62.5
     - 65.9
     - 64.7
     - 3.4
     -

Mode ``shift`` gives the same figures at every corner. No sink is untimed in either mode, and the
specification gives no skew limit, so the check passes on the untimed count alone. The macro clock
pins, which hang on the register tree, arrive between 338.5 and 369.8 ps at SS, inside the
registers' spread. The six sessions took 947 s, two at a time, and at most 3.5 GB each.

In mode ``shift`` OpenSTA passes no rising edge through an integrated clock gate whose test enable
is held at 1, so with the shift constraints as written 27,892 of the 33,400 sinks have no arrival:

.. code-block:: text

   note shift_slow: with scan_en and test_mode held at 1, 27892 of 33400 sinks get no rising
   edge; measured with their case analysis lifted

The check therefore lifts the case analysis on ``scan_en`` and ``test_mode`` after reading the
shift constraints and measures the tree again. The gate's rising arc has no condition on its
enables, and the shift simulation above shows that the gates pass the clock in that mode.

Fail demonstrations
===================

Each check was run once on a bad copy of its input, in ``build/own_checks/demo``.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - netlist with the SI pin of flop 1,000 of chain 7 tied low
     - chain 7 ends after 1,000 flops (``0 scan loads after u_fft.u_lane0.u_stage6.y[22]$_DFF_P_``),
       1,186 scan flops on no chain, exit 1
   * - netlist with the SE pin of flop 1,500 of chain 5 tied low
     - the trace passes and the simulation fails: chain 5 loses its pattern, with 380 unknown bits
       after its length, exit 1
   * - netlist with the clock pin of ``u_acc_store.bank_addr[10]$_DFF_P_`` tied low (func, SS)
     - ``1 sinks reached from no clock port``, exit 1
   * - functional constraints with ``test_mode`` held at 1 (func, SS)
     - ``27892 sinks untimed, such as u_acc_store.bank_addr[0]$_DFF_P_/CLK``, exit 1

Not checked
===========

* The shift simulation is zero-delay and shows only that the chains are connected and enabled.
  Shift timing is the sign-off command's setup and hold in mode ``shift``.
* The parasitics come from one extraction, which serves all three corners, as in the flow's final
  report.
* Early (hold) arrivals are written beside the late ones in ``arrivals_*.tsv`` but not reported.
* The full clock skew run was made before its report header was reworded and before the options
  that select modes and corners were added. The figures are computed the same way.
