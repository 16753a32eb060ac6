=================
Integration notes
=================

The die carries 32 copies of ``pbs_core``. Each is a hard macro with its own clock tree, its
supply pins on M9 and its signal pins on the edges named below. This note gives what the top
level must provide and what it may rely on; the port behaviour itself is in *toliara-pbs
interface*.

The block is handed over as its GDS, netlist and SPEF, which ``make views`` writes, with the
abstract, a Liberty model for each corner and the constraints of each mode. Copies of these last
are kept in ``views/``, one folder for each release, and sign-off holds them equal to the views
just built.

Releases 1.1 and 1.2
====================

Release 1.1 adds the register ``KEY_ERRORS`` (interface description, *Key error counters*) by a
functional ECO on the layout of release 1.0, and release 1.2 repairs three defects by a second
ECO on the layout of release 1.1 (interface description, *Credits*, *Resets* and *Revisions*).
For chip integration:

- Ports, pins and their shapes, the outline, the clocks, the modes and the constraints are those
  of release 1.0, and no released cell has moved in either ECO. The abstracts of releases 1.1 and
  1.2 are byte for byte that of release 1.0.
- The timing models and view constraints are written again from each ECO's layout and are
  committed in ``views/1.1`` and ``views/1.2``. Each ECO loads leaves of the ``core_clk`` tree
  with new flops and routes about 1,500 nets again, so clock arrivals and port timing move
  slightly throughout, and the files differ in many small figures and in the reference pins that
  the port budgets name. A top level built on earlier views must be timed again on these.
- Each ECO's new flops join the scan chains, and release 1.2 also takes eleven flops out, so the
  count and parity of every chain change (see *Scan*).
- From release 1.2, the core takes the copy of ``CTRL`` and ``STEPS`` after a core reset only
  once the APB side has run five ``apb_pclk`` cycles out of reset, so ``apb_pclk`` must run
  for those cycles too (interface description, *Resets*).
- Software tells release 1.0 from the later ones by a read of 0x038; releases 1.1 and 1.2 have
  the same registers (interface description, *Revisions*).

The figures in the sections below are release 1.0's, from its release run r25, unless a section
gives those of the later releases as well. The ECOs' own checks in the sign-off runs r26 and r29
hold the views of releases 1.1 and 1.2 to the same tolerances (*Timing models*).

Footprint and placement
=======================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 362.208 x 258.660 um (93,689 um2), frozen; the specification's Floorplan section derives it
   * - core
     - 353.568 x 250.020 um, 4.32 um inside the die on every side
   * - placement grid
     - the copy's origin on a multiple of 2.88 um in x and in y
   * - orientations
     - R0 and MY (mirrored east to west); MX and the rotations are not allowed
   * - routing layers of the block
     - signals on M1 to M7, M8 and M9 for supply only
   * - M7 left to the top
     - the third track of each group of three, x = 0.144 + 0.192 k in the block; on the grid
       these land on the top's own M7 tracks of index 2 mod 3 in R0 and in MY
   * - supply pins
     - the M9 straps (2 um wide, 1 um apart, each net every 6 um) and the M8 straps across the
       whole core; the top's bumps land on the M9 straps

The edge pins land on the kit's tracks of their layers as follows, with the copy on the grid
(``make check-abstract``, release run r25):

.. list-table::
   :header-rows: 1

   * - orientation
     - reserved M7 tracks on the top's
     - block M7 metal on them (DEF, GDS, abstract)
     - M4 pins (west, east) on track
     - M5 pins (north, south) on track
   * - R0
     - 1,886 of 1,886
     - 0
     - 264 of 264
     - 262 of 262
   * - MY
     - 1,886 of 1,886
     - 0
     - 264 of 264
     - 0 of 262, each 0.024 um past a track

A mirrored copy's M5 pins are half a pitch off the top's M5 tracks, because the width that keeps
the M7 tracks is a multiple of the M5 pitch, so the top reaches them with an offset or a jog.

Pins
====

The pins sit on the edges below (``make pin-table`` on the final layout of release run r25; the abstract
gives every position).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span along the edge (um)
     - order
   * - ``in_``
     - west
     - M4
     - 133
     - y 4.4 to 114.9
     - ``in_data`` descends to the north (y 102.7 to 114.9), ``in_count`` and ``in_first`` just
       below it, ``in_valid`` and ``in_ready`` at y 4.4 and 4.5
   * - ``out_``
     - east
     - M4
     - 131
     - y 140.1 to 165.0, 0.192 um apart
     - ``out_valid``, ``out_ready`` and ``out_first`` at the south end, then ``out_data`` from bit
       127 up to bit 0
   * - ``key_``
     - north
     - M5
     - 143
     - x 131.8 to 235.7
     - the controls at x 131.8 to 137.0, ``key_index`` at 158.1 to 161.5, ``key_data``
       descending to the east at 223.5 to 235.7
   * - ``apb_`` with ``apb_pclk`` and ``apb_presetn``
     - south
     - M5
     - 83
     - x 170.5 to 178.5
     - descends to the east
   * - ``scan_``, ``test_mode``
     - south
     - M5
     - 34
     - x 0.7 to 345.7
     - spread along the edge
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - 2
     - x 119.7 and 167.3
     -

Abstract
=
The abstract (``pbs_core.lef``) obstructs M1 to M6, M8 and M9 over the whole block. On M7 it
obstructs only the block's own two tracks of every three and leaves an opening of 0.096 um
around each top-level track (x = 0.144 + 0.192 k in block coordinates), which holds a wire of
the minimum width and the minimum spacing of 0.032 um on each side. The M7 obstructions carry a
design-rule width of 0.032 um, because the block's M7 metal beside the openings is of the minimum
width, and the router would otherwise space to an obstruction 0.096 um wide as to wide metal
(0.072 um).

``make check-abstract`` maps the block onto the top's grid, with every copy at a multiple of
2.88 um, and takes each top-level M7 track over the block widened by a wire and a spacing. It
fails where one of them meets block M7 metal (routed and special wires and vias of the final
DEF, shapes of the GDS, obstructions and pins of the abstract), each shape held to the spacing
for its own width, or where the block's reserved
tracks do not land on the top's. A copy in orientation MY maps a block point x to X + W - x,
so its tracks line up only when the die width W is 0.096 um past a multiple of 0.192 um.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - input
     - requirement
   * - ``core_clk``
     - 740.7 ps; the port budgets count from the mean clock arrival at the block's port registers,
       so the top balances to that arrival
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``. It may stop once a core register read has followed
       the last write, but it must run after a core reset until the configuration has been copied
       to the core again (interface description, *Resets*)
   * - ``core_rst_n``
     - asynchronous, synchronized inside the block; low for at least 8 cycles of ``core_clk``,
       which must run during the reset
   * - ``apb_presetn``
     - asynchronous, synchronized inside the block; low for at least 4 cycles of ``apb_pclk``,
       which must run during the reset

The clock insertion delay from the clock pin, at the rising edge with the constraints' derates
(``make clock-skew`` and ``make port-slack``, release run r25), is given below in ps. The port registers
are those that a port's worst path starts or ends at. The top balances its clock to the block's
pin so that these arrivals meet its own.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - every ``core_clk`` register and gate, min to max (mean)
     - 328.8 to 365.7 (346.2)
     - 247.8 to 272.6 (260.8)
     - 196.8 to 221.8 (213.7)
   * - ``core_clk`` macro clock pins
     - 335.8 to 364.0
     - 249.8 to 271.0
     - 200.2 to 220.5
   * - ``in_`` port registers (135)
     - 345.6 to 349.8
     - 259.2 to 262.5
     - 211.1 to 215.7
   * - ``out_`` port registers (132), the east port stage behind its clock gate, and the port
       reset register
     - 228.8 to 346.3
     - 169.7 to 262.3
     - 136.6 to 215.7
   * - ``key_`` port registers (144)
     - 331.2 to 361.8
     - 250.0 to 269.7
     - 204.0 to 218.9
   * - every ``apb_pclk`` register (181), min to max (mean)
     - 124.0 to 125.2 (124.7)
     - 90.3 to 91.8 (91.2)
     - 71.3 to 73.6 (72.8)

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - reference
   * - ``in_*``
     - 300 ps
     - ``core_clk``
   * - ``key_*``
     - 400 ps (far trunk of the key broadcast network)
     - ``core_clk``
   * - ``out_*``
     - 330 ps
     - ``core_clk``
   * - ``apb_*``
     - 4 ns
     - ``apb_pclk``
   * - ``scan_in``, ``scan_out``
     - 4 ns in mode ``shift``
     - the clock of the chain

Each port is driven by the equivalent of a BUFx4_ASAP7_75t_R and loads 4 fF.

Against these budgets the block keeps the following worst slack by interface in ps, over both
modes (``make port-slack`` on the sign-off command's timing of release run r25, SS and FF with 5% OCV and
the specification's uncertainty). Every input reaches one flop or one clock-gate enable (review
finding C1), so the input slack is what the top may spend on the port's wire. The outputs leave
from the east port stage, whose registers and clock gate are fixed beside the ``out_`` pins.

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
     - worst setup path at SS
   * - ``in_``
     - +84.5
     - +46.3
     - +232.9
     - +18.5
     - the port reset register to ``in_ready``
   * - ``out_``
     - +66.2
     - +111.9
     - +160.2
     - +40.8
     - the port reset register to ``out_valid``
   * - ``key_``
     - +39.8
     - +38.6
     - +155.6
     - +18.2
     - ``key_data[19]`` to its input register
   * - ``apb_``
     - +5,232.9
     - +36.7
     - +5,616.3
     - +12.9
     - ``apb_pwdata[25]`` to the ``STEPS`` register
   * - scan
     - +138.7
     - +61.5
     - +278.4
     - +19.3
     - ``scan_in[7]`` to its first flop
   * - ``core_rst_n``, ``apb_presetn``
     - +545.6
     - none timed
     - +652.3
     - none timed
     - ``core_rst_n`` to its synchronizer

The reset inputs carry only a maximum-delay bound to their synchronizers, so no hold check
applies to them.

Inside the block the worst hold slack at FF in the sign-off command's timing is +10.4 ps in
releases 1.0 and 1.1 (runs r25 and r26), above the flow's hold margin of 10 ps, and +5.5 ps in
release 1.2 (run r29), on a shift path inside a transform lane. On this kit, hold inside a block
can read 4 to 6 ps worse in flat timing at the top than in the block alone, so the margin is what
the top may lose there before a hold buffer is needed. Release 1.2's 5.5 ps lies within that
range, so a top level with release 1.2 must time the block's hold flat.

The view constraints (``pbs_core_MODE_CORNER.sdc`` among the views, for modes ``func`` and
``shift`` at corners ``slow``, ``fast`` and ``typical``) are the block's constraints as signed off,
read on the extracted final layout with that one corner loaded and written back by OpenSTA. Each
port budget there names one register clock pin as its reference (``-reference_pin``): the
register nearest the mean clock arrival at that corner, the one that sign-off takes when it times
the corner. The files therefore read in any timer without the sign-off tools. They apply to the
final netlist with its SPEF and propagated clocks, each with the libraries of its own corner.
``make check-view-constraints`` reads each file in a plain OpenSTA session on the final netlist at
its corner, where it must raise no warning or error and give the worst setup and hold slack of
each port group within 2 ps of the block's own constraints.

Up to run r24 one file a mode served all three corners, with the register nearest the mean at all
three as its reference. On run r24 that register lay about 3.5 ps from the mean at SS, and the
check missed in mode ``func`` by 3.53 ps at SS and 2.48 ps at FF. With one file a mode and
corner, the same layout's ``func`` files agree within 1.60 ps at SS and 0.07 ps at FF. The
residual at SS comes from the macros' clock pins: the plain session counts them into the mean
clock arrival, while the OpenROAD session that writes the files, like sign-off's own timing,
leaves them out. In the release run r25 the largest differences are 1.60 ps (SS), 0.07 ps (FF)
and 0.62 ps (TT) in mode ``func``, and 0.00 ps in mode ``shift``.

Timing models
=============

The Liberty models (``pbs_core_slow.lib``, ``pbs_core_fast.lib`` and ``pbs_core_typical.lib``)
are written from the final layout and its SPEF, one session a corner, with the functional
constraints less their driving cells. Setup and hold at the inputs carry the block's own
derates (5%, and 10% on the macros) and leave out the clock uncertainty, which the top level
applies. The clock-to-output delays and the clock pin's insertion delays (the earliest and the
latest register) carry no derate, because the top level derates them as it does any cell delay.
Every table starts at zero transition, and every output table at the pin's own capacitance, that
is with no external load.

``make check-model`` times the final layout with its SPEF and the same constraints at each
corner and compares, at that first table point, the setup and hold of every input with a path,
the clock to output of every output with the top level's derate applied, and the insertion
delays. The model must agree within 2 ps. The same registers timed with the ports' driving cell
and the derate must give the minimum, maximum and mean of the clock skew report within 0.5 ps.
The check fails on any difference beyond these, on an arc without a path or a path without an
arc, and on a line of a model or of a session's report that it cannot read. On the release run
r25 the largest differences are these, in ps, the same as on run r24:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output
     - insertion
     - skew report
   * - slow
     - 0.87
     - 0.01
     - 1.02
     - 0.00
     - 0.10
   * - fast
     - 0.57
     - 0.01
     - 0.66
     - 0.00
     - 0.05
   * - typical
     - 0.59
     - 0.01
     - 0.59
     - 0.00
     - 0.07

On run r23, where the east port stage stood by the accumulator banks, the check missed on
``out_valid`` alone (its earliest clock-to-output 4.7 ps below the layout's at FF and 5.8 ps at
TT). With the stage at its pins it passes; the cause of that gap was not traced further.

Neighbours
==========

* The key broadcast network must send BK_0 to BK_{S-1} cyclically with ``key_index`` on word 0 of
  each GGSW, send only against credits, forget its credits while ``key_receiver_up`` is 0, and
  hold ``key_sender_up`` at 0 while it is in reset. Its S must equal the core's ``STEPS``.
* The key-switch block must send each batch in the order of the interface description, with
  ``in_count`` on the first word. A reset of the key-switch block alone must be followed by a core
  reset, because the west stream has no marker that restarts a batch in its middle.
* Sample extraction may hold ``out_ready`` low for any time; the core then waits without losing
  its place.

Scan
====

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on ``core_clk`` and
chain 15 on ``apb_pclk``. Release 1.1 adds 42 flops to the ``core_clk`` chains, and release 1.2
adds 77 and takes 11 away on ``core_clk`` and adds one on ``apb_pclk``. In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. The kit's scan flip-flop has only an inverted output, so each chain inverts
its data at every stage, and the pattern generator takes the parity below (``make scan-shift``,
which shifts a walking one and a random pattern through every chain of the final netlist,
release run r25).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, release 1.0
     - parity, release 1.0
     - flops each, release 1.1
     - parity, release 1.1
   * - 0
     - ``core_clk``
     - 2,210
     - even
     - 2,212
     - even
   * - 1 to 13
     - ``core_clk``
     - 2,210
     - even
     - 2,213
     - odd
   * - 14
     - ``core_clk``
     - 2,211
     - odd
     - 2,212
     - even
   * - 15
     - ``apb_pclk``
     - 179
     - odd
     - 179
     - odd

In release 1.2 chains 0, 1, 3 and 7 hold 2,218 flops (even parity), the other ``core_clk`` chains
2,217 (odd) and chain 15 holds 180 (even).

In each ECO a new flop sits in its chain between the two flops where the chain passed nearest,
with the chain counts kept within one of each other; ``reports/eco_scan_chains.rpt`` in the
ECO's layout folder lists each new flop with its neighbours. A flop that release 1.2 takes out
leaves its neighbours joined, and the order of every other flop in its chain is unchanged.
Because the counts must stay within one, chains that run far from the changed units take new
flops too, and their shift wires reach up to 368 um, with buffers on them (``make
eco-scan-shift`` passes every chain of each ECO's netlist).

The reset synchronizers (six flops, four from release 1.2) are outside the chains.

Power
=====

The static IR-drop analysis of the block feeds each rail at the die's bump positions, not along
every strap. The bumps form a 50 um grid over the die, VDD and VSS alternating along each row and
from row to row, with the first bump 25 um from the block's south-west corner; each bump is a
16 um pad whose footprint lands on the M9 straps of its net beneath it.

On the testbench's sustained workload at the typical corner, the block takes about 230 mW by its
instances' Liberty views, 2.5 W/mm2 over the die of 0.0937 mm2. The drop analysis adds the
specification's 4 mW for each 256x128 RAM and 2 mW for each other macro and counts 342 mW in
all (3.7 W/mm2), of which 176 mW are in the macros, 23 mW in the clock trees, 73 mW in the
registers and 70 mW in the other logic (sign-off power check, release run r25). The macros' figures are
estimates, because their views are typical only.

Fed at the bumps, the block's own drop is 2.41% on VDD and 2.72% on VSS (release run r25), against the
specification's 3%. The 3% covers the block's grid from its M9 straps down, with the bumps as
ideal sources, so the drop in the top's grid and the bumps comes on top of it. A top level that
keeps the chip within a total budget must therefore hold its own share from the supply to the
bumps to that budget less 2.72%. VSS is worst in the block's south-east corner, about 80 um from
the nearest VSS bumps, since the bumps nearest the four corners are all VDD; a top level that
moves bumps should not take VSS further from that corner.

Views
=====

``make views`` writes the hand-off views of release 1.0 from its final layout into the build
folder's ``flow/pbs_core/views``, and ``make eco-views`` those of release 1.1 from the ECO's
layout into ``eco1/flow/pbs_core/views``. The abstract, the three timing models and the six view
constraint files of each release are also committed, in ``views/1.0`` and ``views/1.1``, and
sign-off holds them equal to the views just built, under ``signoff/pbs_core.toml`` and
``signoff/pbs_core_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``pbs_core.gds`` (the macros as empty cells, to be merged with their own layouts)
     - no
   * - abstract
     - ``pbs_core.lef``
     - yes
   * - timing models, SS, FF and TT
     - ``pbs_core_slow.lib``, ``pbs_core_fast.lib``, ``pbs_core_typical.lib``
     - yes
   * - netlist and parasitics
     - ``pbs_core.v``, ``pbs_core.spef``
     - no
   * - constraints, modes ``func`` and ``shift``, SS, FF and TT
     - ``pbs_core_func_slow.sdc``, ``pbs_core_func_fast.sdc``, ``pbs_core_func_typical.sdc``,
       ``pbs_core_shift_slow.sdc``, ``pbs_core_shift_fast.sdc``, ``pbs_core_shift_typical.sdc``
     - yes

The macros have typical views only. The power and drop figures above therefore rest on estimates
for the macros, and the macros' timing arcs are the same at every corner.

The committed views of release 1.1 (SHA-256, first 16 digits). The abstract is byte for byte that
of release 1.0.

.. list-table::
   :header-rows: 1

   * - file in ``views/1.1``
     - bytes
     - SHA-256
   * - ``pbs_core.lef``
     - 160,763
     - 6bca85d28d74755f
   * - ``pbs_core_slow.lib``
     - 1,498,488
     - 2e4b3594535a57e8
   * - ``pbs_core_fast.lib``
     - 1,528,727
     - a2064455a93dc70b
   * - ``pbs_core_typical.lib``
     - 1,536,499
     - d2e6bb66e62fb0ab
   * - ``pbs_core_func_slow.sdc``
     - 237,774
     - dcaab43faf766449
   * - ``pbs_core_func_fast.sdc``
     - 252,632
     - 174c17c8098a650c
   * - ``pbs_core_func_typical.sdc``
     - 252,635
     - d14334d58f03e6af
   * - ``pbs_core_shift_slow.sdc``
     - 240,842
     - dd6cdc15a8154bde
   * - ``pbs_core_shift_fast.sdc``
     - 241,716
     - 6f5c1aff3f7ef7a8
   * - ``pbs_core_shift_typical.sdc``
     - 242,593
     - 3708ebcb5a84eed3

The committed views of release 1.2 (SHA-256, first 16 digits). The abstract is byte for byte that
of release 1.0.

.. list-table::
   :header-rows: 1

   * - file in ``views/1.2``
     - bytes
     - SHA-256
   * - ``pbs_core.lef``
     - 160,763
     - 6bca85d28d74755f
   * - ``pbs_core_slow.lib``
     - 1,497,746
     - 4033733e4ce2a187
   * - ``pbs_core_fast.lib``
     - 1,523,165
     - 5ec9006f172bc540
   * - ``pbs_core_typical.lib``
     - 1,519,949
     - d63c6ef9650e5665
   * - ``pbs_core_func_slow.sdc``
     - 245,972
     - 47d375c4193412fc
   * - ``pbs_core_func_fast.sdc``
     - 234,444
     - 17145e719dc16a9f
   * - ``pbs_core_func_typical.sdc``
     - 235,531
     - 12d60830b55aa6d0
   * - ``pbs_core_shift_slow.sdc``
     - 241,174
     - c5338d6a074f431c
   * - ``pbs_core_shift_fast.sdc``
     - 243,630
     - acef4344ab53010b
   * - ``pbs_core_shift_typical.sdc``
     - 242,095
     - 00138fe596db2a8e
