=====================
First placement
=====================

Floorplan, scan swap and placement of the trial netlist (229,516 cells) at full size. The outline
was set from the synthesized area at 62% utilization with macros: die 371.952 x 265.680 um, core
363.312 x 257.040 um (1.4:1). 32,980 flip-flops were swapped to scan flops; the four reset
synchronizer flops were left out.

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.620
   [INFO GPL-1014] Final placement area: 31375.40 (+4.34%)
   [INFO DPL-0009] Utilization: 66.8%
   The design will route. The tightest area, (93.5, 134.5) (95.8, 136.8) um, asks for 116% of
   what detailed routing fills with ease; 1% of the die asks for over 100%

Placed timing at SS with ideal clocks, before any repair: WNS -79.5 ps, TNS -2,579 ps, hold
+23.8 ps. The 20 worst paths are all multiply and adder chains of the transform. The floorplan
and technology checks passed, and the early sign-off run on the placed DEF passed lock and the tap
rule.

The next step is the transform's area: with fewer cells the same outline shrinks, and the
multiplier paths are rebuilt at the same time.
