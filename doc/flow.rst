============
Flow library
============

The flow library takes a block of the die from its RTL to a routed, filled and extracted layout
on ASAP7, with its GDS, abstract, timing models, netlist and parasitics for the top level. It
consists of the make rules in ``flow.mk``, the stage scripts and the technology set-up in
``flow/lib``, and the synthesis script in ``tools/``. A block adds only its own files: its RTL
and ``design.json``, its constraints, a folder ``flow/DESIGN`` with its floorplan, power grid,
clock tree and ECO, and its sign-off configuration. ``pbs_core`` is the first block built on the
library, and its files serve as the example throughout.

Synthesis, the router and the simulator are named here by their task only. *Tools* (the notes
in ``tools/``) gives the tool that runs each step, its version and its commands, and
``tools/tools.mk`` is the one make file that names them.

Block files
===========

A block's make file names the block and includes ``flow.mk``. The library reads everything else
of the block from the files below and never names the block itself.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - file
     - contents
     - read by
   * - make file
     - ``DESIGN``, the top module, and ``BUILD``, the output folder, both set before ``flow.mk``
       is included; ``SYNTH_PARAMETERS``, the RTL parameters as ``NAME=VALUE``
       (``LANES=$(LANES)`` for ``pbs_core``)
     - ``flow.mk``, synthesis, the equivalence reference
   * - ``design.json``
     - ``files`` (the RTL in compile order), ``clocks`` and ``reset`` with ``more_resets`` (their
       ports), ``macros`` (the kit's macro names)
     - ``flow.mk``: synthesis, the technology set-up, the reset inputs, the clock ports of the
       checks
   * - ``constraints/DESIGN_func.sdc``
     - the functional mode, which every stage times
     - synthesis and every layout stage
   * - ``constraints/DESIGN_shift.sdc``
     - the scan shift mode
     - the flow's gate, clock skew, sign-off; written to the views with its budgets resolved
   * - ``flow/DESIGN/setup.tcl``
     - the block's settings (next table)
     - every layout stage, after the library's settings
   * - ``flow/DESIGN/floorplan.tcl``
     - macro placement by query with the library's ``place_facing``, the pin regions, and any
       standard cells that the block places by hand, which the flow fixes once the taps are in
     - floorplan
   * - ``flow/DESIGN/pdn.tcl``
     - the power grid, built by ``pdngen`` after the file is read; it may set
       ``pdn_trim_layers``
     - floorplan
   * - ``flow/DESIGN/clock.tcl``
     - clock tree synthesis with the set-up's ``clock_tree_buffers`` and ``clock_root_buffer``
     - clock tree
   * - ``flow/DESIGN/eco.tcl``
     - the repairs of one ECO round on the extracted routes
     - ECO
   * - ``flow/DESIGN/power.tcl``
     - supply voltage, cell power and power of each macro for the flow's own IR estimate
     - ``make ir-estimate``
   * - ``signoff/DESIGN.toml`` and the files it includes
     - the sign-off configuration, the IR feed points and the pending list
     - sign-off, ``make check-flow``, ``make check-sources``

The block's ``setup.tcl`` must set the following. It is read after the library's
``flow/lib/stages.tcl``, so it sees every library setting.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - meaning
   * - ``design``, ``sdc_func``, ``sdc_shift``
     - the top module and the two constraint files
   * - ``core_utilization``, ``die_aspect``
     - the floorplan's utilization, macros included, and the die's width over its height; the
       core is sized from the synthesized area
   * - ``core_margin``, ``macro_halo``
     - the core's distance from the die edge and the keep-out around each macro, in um
   * - ``tap_distance``
     - tap cell spacing in um
   * - ``pin_layer_horizontal``, ``pin_layer_vertical``
     - the layers of the pins on the east and west edges and on the north and south edges
   * - ``place_density``
     - global placement's target density, which must lie above the utilization
   * - ``scan_enable_port``, ``scan_control_ports``
     - the scan enable, and the ports that the functional mode holds low
   * - ``scan_exclude``
     - instance patterns of flops kept out of the chains (the reset synchronizers)
   * - ``scan_chains``
     - pairs of clock port and chain count, in the order in which the chains are numbered
   * - ``scan_in_bus``, ``scan_out_bus``
     - the scan data ports, one bit a chain

The library also relies on the following in the RTL:

* Every functional flop maps to a rising-edge flop with QN and no asynchronous set or reset, so
  that the scan swap has a twin for it. The dont-use list keeps the others out of synthesis.
* Every bit of the scan output bus is tied low by the kit's tie cell until the chains are
  stitched. The stitch removes the tie and stops on any other driver.
* Clock gates are the kit's integrated clock gates, instantiated in the RTL.
* Every macro is one of the kit's, with its signal pins along one edge on M4. A macro must face
  its pins east or west, because a pin on a level edge is reached only through a via whose M4
  landing overlaps the macro's obstruction, and the router leaves a short there.

The make file of ``pbs_core`` also holds the rules of the flow's gate, the equivalence proof,
the early sign-off and the whole sign-off run. They name no block, and a new block takes them
over as they are.

Stages
======

Each stage runs in a session of its own. It reads the previous stage's DEF with the kit's
libraries, the functional constraints, the RC table and the dont-use list, and writes its own
DEF, since the router's own database cannot be read by the other tools. Setup is repaired at the
slow corner and hold at both corners. From the clock tree on, the clocks are propagated and the
port delays count from the mean clock arrival at the registers, so each later stage marks the
tree as built before it reads the constraints. The buffers that detailed placement puts on the
ports are kept unchanged by every later repair.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - target
     - stage script
     - starts from
     - saves
   * - ``tech``
     - ``tech_setup.py``
     - the installed kit
     - ``kit.tcl``, ``tracks.tcl``, ``layer_rc.tcl``, ``tech.json`` and the synthesis lists in
       ``build/flow/tech``
   * - ``synth``
     - the synthesis script
     - the RTL
     - the flat netlist, the synthesis stages for equivalence, reports
   * - ``floorplan``
     - ``floorplan.tcl``
     - the synthesized netlist
     - ``1_floorplan.def`` with macros, taps, power grid and pins; ``floorplan.rpt``
   * - ``scan``
     - ``scan_swap.tcl``
     - ``1_floorplan.def``
     - ``2_scan.def``, every flop outside ``scan_exclude`` swapped for its scan twin, in the
       same place and placement status
   * - ``place``
     - ``place_global.tcl``, ``scan_stitch.tcl``, ``place_detail.tcl``
     - ``2_scan.def``
     - ``3_global_place.def``, ``3_scan_chains.def`` (chains stitched by location),
       ``4_detail_place.def`` (port buffers, design repair, setup repair, legal placement), a
       summary with a trial global route and a picture
   * - ``cts``
     - ``clock_tree.tcl``
     - ``4_detail_place.def``
     - ``5_clock_tree.def`` with setup and hold repaired; clock skew and the macro clock pins
       against the registers
   * - ``grt``
     - ``route_global.tcl``
     - ``5_clock_tree.def``
     - ``5_global_route.def`` and its guides after repair on the routes; congestion and the
       200 worst setup paths
   * - ``route``
     - ``route_detail.tcl``
     - ``5_global_route.def`` and its guides
     - ``5_detail_route.def`` and the router's violations
   * - ``eco``
     - ``eco.tcl``
     - ``5_detail_route.def``
     - ``5_eco.def`` and its parasitics, after one or two rounds of the block's repairs with the
       changed nets routed again; where the second round ends worse on setup or breaks hold,
       the stage puts back the first round's layout, router report and figures from their
       copies (``5_eco_round1.def``, ``5_eco_round1.spef``, ``reports/eco_round1_drc.rpt``,
       ``reports/eco_round1_summary.rpt``), and ``eco_summary.rpt`` then reads
       ``eco_rounds 2 (the second dropped)``
   * - ``final``
     - ``final.tcl``, ``gds_merge.py``
     - ``5_eco.def``
     - ``6_final.def``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds``, with fill
   * - ``views``
     - ``views.tcl``, ``view_constraints.tcl``, ``abstract_tracks.py``
     - ``6_final.def``, ``6_final.spef`` and ``6_final.gds``
     - abstract, timing model of each corner, constraints of each mode at each corner with the
       port budgets resolved, and copies of the GDS, netlist and parasitics in ``views/``; every
       timing view is written in a session that loads its corner alone

The placement report, the clock tree, the global route, the ECO and the final stage each write a
summary of cells, area, SLVT share and slack, with the setup slack less the stage's margin. The stages from detailed placement to detailed routing keep the slack of their 200
worst setup endpoints, the detailed route's at the ECO stage's first extraction, and the final
stage times the same endpoints again on its extracted wires. The global route also keeps its
200 worst paths with their delays, which the ECO stage times again on the same netlist. The stage folder is ``build/flow/DESIGN``, and ``run_times.log`` there keeps the wall
time and peak memory of every stage.

Functional ECO
==============

A functional ECO is a change of the RTL made on a released layout, as a set of patches and a
make file of its own in ``eco/NAME``. The block's make file names the ECO (``ECO``), and
``eco/NAME/eco.mk`` gives the patches (``ECO_PATCHES``), the design description of the patched
copy (``ECO_DESIGN_JSON``), the register prefixes of the modules that the patch changes
(``ECO_SCOPE``) and any block file of the ECO stage (``ECO_STAGE_FILES``). The release's
scripts and settings stay as they are, so the same make file still builds the release.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - does
   * - ``eco-src``
     - copies ``rtl/`` and ``tb/`` to ``build/NAME/src`` and applies the patches
   * - ``eco-synth``
     - synthesizes the patched RTL with the release's script and settings into
       ``build/NAME/synth``
   * - ``eco-patch``
     - compares the release's synthesized netlist with the new one (``flow/lib/eco_patch.py``):
       every register input, macro input and output port is an endpoint, whose cone is
       compared by structure down to registers, macros, ports and constants. Inside the scope
       the endpoints that differ are proved changed or unchanged by the equivalence checker in
       rounds (``ECO_PROVE`` in ``tools/tools.mk``), and the last round must prove the unchanged
       ones equal. The changed endpoints' cones and the new registers are written as the patch
       file of the ECO stage, with a report and the release's synthesized netlist with the same
       edits (``build/NAME/patch``)
   * - ``eco1`` (the block's name for ``eco``)
     - builds the release's final layout if needed, runs the ECO stage below on it and writes
       the GDS, in ``build/NAME/flow/DESIGN``
   * - ``eco-TARGET``
     - any target of the flow in the ECO's folder, with the ECO's layout taken as built: a
       second make runs with ``BUILD`` set to ``build/NAME``, the design description and sign-off
       configuration of the ECO, the release's floorplan for the floorplan checks and the ECO
       stage's log for the flow's gate (``eco-views``, ``eco-check-route``, ``eco-equiv``,
       ``eco-early`` and so on)
   * - ``eco-frozen-list``, ``check-eco-frozen``
     - write the sign-off ``[frozen]`` table from the ECO stage's cell report
       (``scripts/eco_frozen.py``), and hold the committed one to it

Synthesis rebuilds logic far from a change, since its netlist shifts with small changes of the
worst path, so the structure of cones outside the scope is not compared. The registers there are
left as built, and the equivalence proofs of the ECO's final netlist against the patched RTL are
what proves that this was right.

Functional ECO stage
====================

A functional ECO changes the logic of a released block on its routed and filled layout. Every
cell of the release keeps its place, and only the new logic is placed and routed.
``flow/lib/eco_functional.tcl`` makes the change in one session on the release's
``6_final.def``. It names no block and no register. The block's settings come from its
``setup.tcl``, the repairs from its ``eco.tcl`` and the change from a patch file. The release
has no spare cells, so the new cells are placed in the sites that the fill held.

The stage runs in the same environment as the other stages, with ``STAGE_DIR`` set to a folder
of the ECO's own, and takes two more variables:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - variable
     - meaning
   * - ``ECO_START``
     - the release's ``6_final.def``
   * - ``ECO_PATCH``
     - the patch file

The stage reads nothing else from the release folder and copies nothing from it.

Patch file
----------

The patch is a Tcl file that only sets the four lists below. Names are written as the timer
prints them (``u_apb_regs.core_rdata[3]$_DFFE_PP_``). Every net that the patch names and that is
not a source is created. Register names must be kept exactly, because the equivalence check
pairs registers by name.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - list
     - entry
     - meaning
   * - ``eco_sources``
     - ``{NET pin INSTANCE PIN}``, ``{NET port PORT}``, ``{NET net NAME}`` or ``{NET const 0}``
       (or ``1``)
     - binds a patch net to the start layout: the net on an instance's pin (created if the pin
       has none), the net of a port or, where that net's only load is a buffer, the buffer's
       output, a named net, or a constant, for which every load gets a tie cell of its own
   * - ``eco_cells``
     - ``{NAME MASTER {PIN NET ...}}``
     - a new combinational cell
   * - ``eco_registers``
     - ``{NAME MASTER {PIN NET ...} CLOCK}``
     - a new register, with ``CLOCK`` as ``{port PORT}``, ``{pin INSTANCE PIN}`` or ``{net NAME}``,
       the root of the clock tree that it joins. The clock and scan pins are not listed
   * - ``eco_endpoints``
     - ``{INSTANCE PIN NET}``
     - an existing pin that moves onto a patch net

Steps
-----

#. The start layout is read with propagated clocks and without its fill. The stage records every
   cell's master, place, orientation and status and every net's pins, and opens an incremental
   global route.
#. The patch's nets, cells and registers are created and the endpoints are moved. A register
   is created as the scan twin of its master (``SDFHx<d>`` for ``DFFHQNx<d>``, same Vt), as the
   scan swap makes every flop of the release.
#. From each net that lost an endpoint, every combinational cell whose outputs have no load and
   no port is removed, and the search goes on through its inputs. Registers, macros, cells of
   the clock network, port buffers and cells that still drive a load are never removed.
#. Each new cell is first placed at the mean of the placed cells on its pins, taking the driver
   for an input and the loads for an output. Cells joined only to new cells are placed in later
   passes. Every start cell is then locked for detailed placement and set back to its status
   afterwards, and the stage stops if a start cell has moved.
#. Each new register's clock pin joins the nearest leaf of its clock tree. A leaf is a net that
   clocks registers and is reached from the root through clock buffers alone, and its distance
   is taken from the centroid of its driver and loads. The scan enable joins the nearest net of
   the scan enable's buffer tree that drives scan enables.
#. The new registers join the chains of their clock. The chains are traced back from every SI
   through buffers and inverters, and inserting a register N between neighbours A and B costs
   d(A, N) + d(N, B) - d(A, B) in Manhattan distance between cell centres. The registers take
   chains in order of lowest cost, and each chain is given a number of new flops that keeps the
   chains of a clock within one flop of each other, so 32 new registers on 15 chains give each
   chain two or three. Inside its chain a register goes to the cheapest link, where B's SI moves
   onto N's QN net and N's SI takes B's old SI net. The balance can send a register to a chain
   that passes far from it, and its shift wire would then load a functional net. A new shift
   wire longer than ``max_wire_length`` therefore gets a buffer (the smallest clock tree buffer)
   beside its driver, and the buffers are legalized with the start cells locked. The placed
   layout is written to ``4_detail_place.def``.
#. Every net whose pins changed and every net of a new, moved or resized cell loses its wires,
   the incremental global route is closed and the changed nets are routed on the flow's layers.
   Where the router stops with ``DRT-1231`` (a pin without an access point), the nets that the
   message names lose their wires too and the route runs again, up to three times.
#. The wires are extracted and timed at both corners. The repair then holds every start cell
   and every start net outside the patch, and all clock nets, while the new cells, the patch's
   nets and the nets of new cells stay free. The repairs are the block's ``eco.tcl``, as in the
   timing ECO. The start cells stay locked through the repair and its legalization, because
   the repair otherwise moves start cells too, and what the repair changed is routed in a
   second incremental round.
#. Fill is placed, and the final DEF and netlist are written before extraction, as in the final
   stage. The extracted layout is timed for the final reports.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file in ``STAGE_DIR``
     - contents
   * - ``4_detail_place.def``
     - the placed layout with the new registers in the chains, for the early sign-off and the
       floorplan check
   * - ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - the final layout with fill, its netlist without fill and taps, and its parasitics
   * - ``eco_unrepaired.spef``
     - parasitics of the first route, before repair
   * - ``reports/eco_unrepaired_setup.rpt``, ``reports/eco_unrepaired_hold_CORNER.rpt``
     - the worst paths before repair
   * - ``reports/final_setup.rpt``, ``final_hold_CORNER.rpt``, ``final_drv.rpt``,
       ``final_clock_skew.rpt``, ``final_summary.rpt``
     - the final reports under the final stage's names
   * - ``reports/eco_summary.rpt``
     - the final stage's summary with the figures of the next table
   * - ``reports/eco_cells.rpt``
     - every cell added (by the patch, as a tie, as a scan buffer or by the repair), resized or
       removed
   * - ``reports/eco_removed_cells.rpt``
     - the removed cells with the reason, for the ``except`` list of the ECO's frozen placement
   * - ``reports/eco_scan_chains.rpt``
     - the link that each new register joined with its added wire, and each chain's length
       before and after
   * - ``reports/eco_drc.rpt``
     - the router's violations after the last route

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure in ``eco_summary.rpt``
     - meaning
   * - ``eco_cells_added``, ``eco_cells_added_KIND``
     - cells added, in all and by kind (``logic``, ``register``, ``tie``, ``scan``, ``repair``)
   * - ``eco_cells_removed``, ``eco_cells_resized``
     - start cells removed by the sweep, and start cells of another master at the end
   * - ``eco_start_cells_moved``
     - start cells moved, always 0, since the stage stops otherwise
   * - ``eco_nets_rerouted``
     - nets that lost their wires in either round
   * - ``eco_scan_flops_inserted``
     - new registers in the chains
   * - ``router_violations``
     - violations in ``eco_drc.rpt``
   * - ``setup_wns_CORNER_unrepaired_ps``, ``hold_wns_CORNER_unrepaired_ps`` and the same with
       ``_repaired``
     - worst setup and hold slack at each corner on the first extraction and on the final one

The stage stops with an error on an instance, pin, port, net or master of the patch that it
cannot find, on a new net or cell whose name is already taken, on a register master without a
scan twin, on a clock or scan enable without a leaf, on chains that already differ by more than
one flop, and on a moved start cell. It writes no endpoint or path tables, so the correlation
and margin checks do not apply to the ECO's folder.

Technology set-up
=================

``flow/lib/tech_setup.py`` runs at build time against the installed kit (under ``FLOW_HOME``).
It copies nothing into the repository. It writes the kit's file lists and cells for the stages,
and it removes only the following:

* Signals use M1 to M7. The router takes signals on M2 to M7 and clocks on M4 to M7, and M8 and
  M9 carry only the supply. Wire estimates before routing use M2 to M7 for signals and M5 for
  clocks.
* One M7 track in three is left to the top level's buses between the cores. M7's tracks are
  written as two patterns at three times the pitch, which leave out the third track of each
  group. The tracks count from the die's origin, so the top places every copy on the grid that
  *Integration notes* gives.
* The cells of the dont-use list are barred from every stage, and those of its synthesis section
  from synthesis alone.
* Only clock cells may carry a clock: the buffers ``BUFx*``, the clock inverters ``CKINVDCx*``
  and the clock gates ``ICGx*``, less any that the dont-use list bars. The clock tree is built
  from the LVT buffers ``BUFx4`` to ``BUFx16f``, with ``BUFx16f`` at the root, and
  ``check-tech`` holds the netlist and the layout to the rule.

The set-up stops on a kit file that is missing, on a dont-use pattern without a reason and on a
pattern that matches no cell of the kit. ``flow/lib/dont_use.txt`` holds the list, whose
patterns end in the kit's ``_ASAP7_75t_*``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - pattern
     - section
     - reason
   * - ``DFFHQx4``
     - all
     - holds Q, while every scan flop holds QN, so it has no scan twin
   * - ``DFFLQx4``, ``DFFLQN*``
     - all
     - falling-edge flops, which the scan swap does not replace, and whose half-cycle paths
       halve the budget
   * - ``DFFASRHQNx1``
     - all
     - asynchronous set and clear have no scan twin, so functional resets are synchronous
   * - ``DHLx*``, ``DLLx*``
     - all
     - latches have no scan twin and would stay out of the chains
   * - ``*xp33``, ``*xp25``, ``*xp2``
     - all
     - a third, a quarter or a fifth of unit drive exceeds the slew limit at SS on any net
       longer than a few microns
   * - ``SDF*``
     - synthesis
     - scan flops come from the swap after the floorplan; later repairs may still size them

RC table and stage margins
==========================

Before extraction every stage times its wires from one unit R and C for each layer, the RC
table, and repairs setup against a margin for what the later stages will still cost. Both ship
with the library: the table in the technology set-up (``MEASURED_LAYER_RC``, written to
``layer_rc.tcl``) and the margins in ``flow/lib/stages.tcl``. Their values, and how a margin is
defined, are given in the specification (*toliara-pbs specification*, *Layout flow*, sections
*Wire parasitics* and *Stage margins*). Every block signs off on these values, so a block's
files do not set them.

The RC table was measured on ``pbs_core``. The kit's own values had R 13 to 56% high on M2 to M4
and C 8.5 to 15% high on M2 to M5, and were replaced by OpenRCX's averages on the routed block
(*Layer RC and stage margins against extraction*). R is the rules' sheet resistance and has not
moved since on any layout. C follows the supply straps beside the wires. The M7 straps of the
supply mesh raised M7's C by 14% (*Supply mesh from the rails to the bumps*), the straps over
the macros by 6.5% more (*M7 straps over the macros*), and the table was measured again on each
grid, last in *RC table and a whole sign-off run*.

The margins were set in *Layer RC and stage margins against extraction* from five builds, each
margin the mean over the runs with the measured table, rounded to 5 ps. The global route keeps
a larger margin than its mean, because a smaller one let its repair stop near zero and the ECO
did not win back what the detailed routes then lost. They have held on every layout since, the
last in *Transform rows in vector form and a whole sign-off run*.

The repairs before routing cut any wire longer than ``max_wire_length`` (50 um), a library
value set with the margins. A net of many loads spread wider than that was timed 35 ps short at
its far load at global route, because the router took it up to M7 and back through the via
stacks, and the ECO could not win it back (*Frozen outline and short port paths: the first
build*). The global route's own setup repair can still leave longer wires, and the router lifts
long, late nets to M6 and M7 where the guides had them lower, so the estimate of such a net
reads high (*Delay correlation and the edges of the compared paths*). A block keeps its output registers and its
input gates near their pins, so that no such net lies on a port's path.

A block must measure them again when ``make check-rc`` or ``make check-margins`` misses on its
routed layout. The RC table must also be measured again when a block's grid puts straps on a
signal layer other than as ``pbs_core`` does, or when the kit's extraction rules change. The
margins must be measured again when the RC table, a stage script or a library setting of the
repairs changes. Because the values are the library's, a new table or a new set of margins is a
change of the library, after which every block runs both checks again:

* R and C of each layer are read from ``reports/layer_rc_extracted.tsv`` of ``make check-rc``,
  as resistance and capacitance over length. OpenRCX runs on one thread and took about 7 minutes
  and 6 GB on ``pbs_core``.
* Each margin is the stage's ``stage less extracted`` figure of ``make check-margins``, averaged
  over several builds.

Threads and repeatability
=========================

Synthesis and every layout session run on ``THREADS`` threads, six by default. A layout is known to
repeat exactly at a fixed thread count, and every recorded layout of ``pbs_core`` was built at six.
At that count a build from an empty folder repeats the recorded layout. Three rehearsals of the
continuous integration rebuilt the final DEF byte for byte (*M7 straps over the macros*, *RC table
and a whole sign-off run*), the last also the synthesized and final netlists (*Transform rows in
vector form and a whole sign-off run*). The release build from an empty folder gave run r24's
final DEF, netlist and SPEF byte for byte, and the GDS merge writes no timestamps, so the GDS
repeats too (*Release run on the frozen layout*). At two threads, synthesis and the stages through global
routing gave the same netlist, DEFs and route guides as that last build, while detailed routing,
the ECO and the final stage have not been run at another count.

A stage is redone only when the content of one of its inputs changes. Each stage keeps a ``.sum``
file with the checksums of its input files and its parameters. Make rewrites that file only when one
of them differs, and the stage runs only when its file is rewritten. The inputs of every layout
stage include ``flow/lib/init.tcl``, ``flow/lib/stages.tcl``, ``flow/lib/supplies.tcl``, the block's
``setup.tcl``, the set-up's ``kit.tcl`` and ``layer_rc.tcl`` and the functional constraints, so a
change to any of them, comments included, redoes every stage from the floorplan on. A stage whose
output comes out unchanged does not redo the stages after it. Note that the thread count is not an
input, so a build folder continued at another count can hold a layout that a clean build would not
repeat.

Own checks
==========

The checks below hold a layout to the requirements that the sign-off command does not measure.
Each fails when it cannot read an input. ``make ci`` runs the floorplan, technology, routing and
gate checks and the equivalence proof. ``make signoff`` runs all of them one after the other
beside the sign-off command, and the power report after the command, since it reads the
command's report. Note that ``make -n signoff`` runs that recipe, because make runs a line that
calls ``$(MAKE)`` even with ``-n``.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - target
     - fails on
     - figures from
   * - ``check-tech``
     - signal layers or router layers above M7, M7 tracks that are not two in three, a signal wire
       or via on the top's M7 tracks, an M7 supply strap within a wire and a spacing of them,
       wires above M7, a barred cell in the synthesized netlist or the placed layout, a cell
       other than a clock cell passing a clock
     - the requirements, for every block
   * - ``check-floorplan``
     - an outline or a utilization off its target, rows inside a macro's halo, a macro whose
       pins face the die edge or another macro, no keep-out in front of a macro's pins, a pin on the wrong edge, plain flops or scan flops without the scan enable, no
       buffer tree on the scan enable, and chains that do not run from each scan input to its
       output on one clock, miss a flop or differ in length by more than one
     - ``pbs_core``: a new block needs its own figures and pin sides
   * - ``check-route``
     - the checks of ``check-floorplan`` and ``check-tech`` on the final layout, with the chains
       traced through the hold buffers
     - as above
   * - ``check-correlation``
     - a path of the global route's 200 worst whose delay differs from the extracted one by more
       than 5%, or is not found
     - the requirements
   * - ``check-rc``
     - a layer of M2 to M7 whose R or C in the set-up differs from OpenRCX's average by more
       than 5%
     - the requirements
   * - ``check-margins``
     - a stage whose mean gap over its 200 worst endpoints exceeds 20 ps, or whose endpoints are
       not all timed after extraction
     - the requirements
   * - ``check-flow``
     - a constraint that matches nothing, an unconstrained endpoint, an illegal placement, a
       macro not fixed in a legal orientation inside the core, an unconnected supply pin, an
       unrouted net, SLVT cells above 25% of the standard cells, a router report that is not
       the kept ECO round's, and a router violation or negative slack in either mode at either
       corner unless the pending list names it
     - every block
   * - ``check-sources``
     - IR feed points of the sign-off configuration that differ from those of the final straps
       under the bumps
     - the die's bump grid
   * - ``equiv``
     - either of the two proofs, the RTL against the synthesized netlist and that against the
       final one, ending without a pass
     - every block
   * - ``scan-shift``
     - a chain whose output in the simulator does not equal its input its traced length later
     - ``pbs_core``: the held ports are named in the script
   * - ``clock-skew``
     - a clock sink reached from no clock port or left without an arrival at any corner and mode
     - every block
   * - ``check-model``
     - a timing model's setup, hold or clock to output more than 2 ps from the block's timing on
       its final layout at any corner, its insertion more than 0.5 ps from the clock skew
       report, an arc without a path or a path without an arc
     - every block with views
   * - ``check-view-constraints``
     - a view SDC that still uses the sign-off helper or has no reference pin, a warning or error
       when a plain timer reads it at its corner, or a port group's worst slack more than 2 ps
       from the block's own SDC
     - every block with views
   * - ``check-abstract``
     - block M7 metal (DEF, GDS or abstract) on a top-level M7 track widened by its spacing, or
       reserved tracks that miss the top's, with the copy in R0 or MY on the placement grid
     - every block of the die
   * - ``power-report``
     - power, IR or hold figures missing from the last whole sign-off run, or negative hold
       slack at FF
     - every block

The gate counts the cells of the final layout in its own session in mode ``func``. Like the
stage summaries, it leaves out macros, taps, fill and decaps, and it takes a cell as SLVT when its
master is of the kit's SLVT library (``*_ASAP7_75t_SL``). The limit is the die's leakage budget
from the requirements, and a miss can be listed in the pending list under ``slvt_share``.

The final stage and ``check-flow`` count the router's violations from ``eco_drc.rpt``, which the
ECO stage writes in every round. Where its summary says that the second round was dropped, the
gate therefore requires ``eco_drc.rpt`` to equal the first round's copy, ``eco_round1_drc.rpt``,
and counts a miss where they differ. It fails as unable to read its inputs when that copy is
missing, or when the copy is there and the summary has no ``eco_rounds``. The functional ECO
stage keeps every route that it makes, so its summary has no ``eco_rounds`` and its last report
is read as it stands.

``check-floorplan``, ``check-route`` and ``scan-shift`` hold the figures of ``pbs_core``, which
the specification gives for this block alone. A block that adopts the library keeps these checks
and gives them its own figures. The other checks take their limits from the requirements, which
hold for every block of the die.
