=====================================
ECO 1: key stream error counters
=====================================

ECO 1 adds the read-only register ``KEY_ERRORS`` (0x038) to the core, with ``PERF_CLEAR`` [1] to
clear it and ``STATUS`` [10] ``KEY_ERROR`` to show it, as the interface description gives them
(*Key error counters*, *Revisions*). It is the change of release 1.1, made as a functional ECO on
the routed and filled layout of release 1.0, whose RTL, testbench, scripts and settings stay as
released. Ports, pins, clocks, modes, constraints and the data path do not change.

Change
======

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl.patch``, ``pbs_key_port``
     - two event outputs: ``word_uncredited`` (a word while the sender is up with no credit
       outstanding) and ``half_abandoned`` (a partly written half left by a credited
       ``key_first`` of any index or by the fall of ``key_sender_up``), each from registers of
       the port
   * - ``rtl.patch``, ``pbs_apb_regs``
     - the two events registered, two 16-bit saturating counters on the core side of the
       register channel, each counting in nibbles with a registered all-ones flag for each
       nibble, their clear by ``PERF_CLEAR`` [1] in the cycle that takes the write, command 7 of
       the channel to read them, the decode of 0x038 and ``STATUS`` [10] in the channel's read
       answer
   * - ``rtl.patch``, ``pbs_core``
     - the two event wires between the units
   * - ``tb.patch``
     - the bench run ``key_errors`` (see *Bench*)
   * - ``design.json``
     - the design description of the patched copy
   * - ``eco.mk``
     - the patches, the design description and the changed modules, for the flow's make file

The counters sit beside the register channel's read multiplexer in ``pbs_apb_regs``, so that
only two event wires cross from the key port, against 32 counter bits and a wider answer path had
the counters stood in the key port. The key port lies on the north edge and the register block
on the south edge, about 270 um apart, so the two events are registered where they arrive, and
each count runs in nibbles with a registered flag for each nibble that is all ones: the carry
into a nibble is then a few gates deep, where a plain 16-bit increment with saturation was
synthesized as a 25-gate ripple that the ECO's repair could not bring within the clock. The read answer (``core_rdata``) already takes four sources
under the channel's command, and ``KEY_ERRORS`` becomes a fifth on the free command code 7, so
the only changed answer logic is that multiplexer, the address decode and the mask that zeroes
the answer of write commands. The register channel's crossing is unchanged: the counters are read
into the same held answer as every other ``core_clk`` register.

Release 1.0 has no spare cells, so the change cannot be made in the metal layers alone. The new
and changed logic is placed in free sites between the released cells, none of which moves, and
the changed nets are routed again on every layer. Spare cells in a later revision would allow a
metal-only change; their absence is listed as a weakness of release 1.0.

Flow
====

``make eco1`` builds release 1.0 to its final layout if needed and then:

1. copies ``rtl/`` and ``tb/`` to ``build/eco1/src`` and applies the patches;
2. synthesizes the patched RTL with the release's synthesis script and settings
   (``build/eco1/synth``);
3. finds the endpoints that the change touches (``flow/lib/eco_patch.py``). Synthesis rebuilds
   logic far from the change: on this patch 17,882 endpoints outside the changed modules differ
   in structure but not in function. Register inputs inside the two changed modules are compared
   by structure, and the 282 that differ are sorted by proof (72 changed, 210 proved equal,
   ``build/eco1/patch``). The registers outside the changed modules are left as built, and the
   equivalence check of the final netlist against the patched RTL is what proves that;
4. runs the ECO stage (``flow/lib/eco_functional.tcl``) on the release's routed and filled
   layout: the new cones and registers are added, the gates that drove only the old logic are
   removed, the new cells are placed in free sites with every released cell locked, the new
   flops join the scan chains, the changed nets are routed again, timing is repaired on the
   changed cones only, and the layout is filled, extracted and written with its reports
   (``build/eco1/flow/pbs_core``);
5. writes the GDS, and ``make eco-views`` the hand-off views, in the same folder.

Every target of the flow runs on the ECO's folder as ``make eco-TARGET``, for example
``make eco-check-route`` or ``make eco-equiv``. ``make eco-frozen-list`` writes the sign-off
``[frozen]`` table from the ECO's cell report (``signoff/pbs_core_eco1.frozen.toml``), and
``make check-eco-frozen`` holds the committed table to the layout.

Bench
=====

The release testbench is changed for the ECO by ``tb.patch``, which applies with ``patch -p1``
to a copy of ``tb/`` next to the RTL patch. It adds the run ``key_errors``
(``+test=key_errors``) and a way for the key network model to send words outside the credit
protocol. Every release run is unchanged. ``design.json`` here is the design description of the
ECO: it names the patched RTL under ``build/eco1/src/`` and keeps the release testbench with
its twelve runs, the most that the sign-off command's design check accepts. The patched
testbench runs ``key_errors`` as an extra bench of ``signoff/pbs_core_eco1.toml``, which the
coverage and mutant checks count. On the netlists, the twelve release runs run in sign-off's
gate-level check and the new register rests on the equivalence proofs.

The run is written from the interface description (*Key error counters*, *APB registers*,
*Resets* and *Order where requests meet*) and sees the core at its ports only. It checks
uncredited words singly and in bursts, ``key_first`` inside a GGSW with the index that the core
needs and with another one, falls of ``key_sender_up`` with and without a half partly written,
saturation of both fields at 0xFFFF, ``PERF_CLEAR`` [1] alone, with [0] and [0] alone, clears
and reads inside streams of uncredited words, ``STATUS.KEY_ERROR``, a core reset and an APB
reset alone in mid-traffic with an access in the first cycle after each, ``PERF_CLEAR`` writes
cut by an APB reset, accesses during a core reset, the refused writes to 0x038 and ``ID``. The
testbench description gives the sequence and the bounds that the run allows where the ports
do not show the cycle in which the core takes an access (*Key error counters*).

The bench was run on the patched RTL with ``tb/run.sh`` and with the sign-off command's bench
check (``--only design,bench`` on a configuration that names this ``design.json``). The times
leave the build out, against the bench time of the design description (40 s for all runs).

.. list-table::
   :header-rows: 1

   * - runs
     - result
     - ``tb/run.sh``
     - bench check
   * - the twelve release runs
     - pass
     - 12.3 s, masks the longest at 3.0 s
     - 18.0 s, masks the longest at 4.1 s
   * - ``key_errors``
     - pass
     - 2.4 s
     - 3.0 s
   * - all thirteen
     - pass
     - 14.7 s
     - 21.0 s (``rtl_simulation_s``)

The key_errors run simulates 195,000 core cycles.

The run fails on each of three changes to the patched RTL: a clear that is lost when an
uncredited word arrives in its cycle, [31:16] that wraps past 0xFFFF, and a ``key_first`` with
the index that the core needs that is not counted as an abandoned half. It passes on a clear
that counts the word of its own cycle, because the ports cannot place the clear's cycle to one
cycle.

``tb/run.sh`` reads ``design.json`` and ``tb/models`` from the folder above its own and takes
every path in them from there, so it cannot use this file, whose paths start at the project's
root. The patched bench runs with the copy's own script once the release ``design.json`` is
placed in ``build/eco1/src`` and the cases are named:

.. code-block:: sh

   cp design.json build/eco1/src/
   root=$PWD
   cd build/eco1/src
   BENCH_ARGS=+cases=$root/tests/cases bash tb/run.sh
   BENCH_ARGS=+cases=$root/tests/cases bash tb/run.sh key_errors

A first design description listed the thirteen runs in one list, and the sign-off command's
design check failed on it (``bench/runs: 13 runs (at most 12)``) while its bench check passed
all thirteen. The extra bench keeps every run without that failure.

The first RTL patch counted with a plain 16-bit saturating increment, whose synthesis the ECO
timed as a 25-gate ripple (setup -214 ps after repair). The patch now registers the events at
the register block and counts in nibbles (see *Change*); ``key_errors``, ``apb`` and
``core_reset`` pass on it with ``tb/run.sh``, and the whole bench with coverage and mutants runs
again in the release run.

Results
=======

The release run r26 (*Release run of 1.1*, in ``runs/``) built release 1.0 from an empty folder
and this ECO on it: 928 cells added, 267 removed, none resized or moved, 1,893 nets routed
again (sign-off's ``frozen`` figures), setup +10.0 ps and hold +10.4 ps in sign-off timing, and
PASS under ``signoff/pbs_core_eco1.toml``.
