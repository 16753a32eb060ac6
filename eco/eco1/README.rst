=====
ECO 1
=====

Bench
=====

The release testbench is changed for the ECO by ``tb.patch``, which applies with ``patch -p1``
to a copy of ``tb/`` next to the RTL patch. It adds the run ``key_errors``
(``+test=key_errors``) and a way for the key network model to send words outside the credit
protocol. Every release run is unchanged. ``design.json`` here is the design description of the
ECO. It names the patched copies under ``build/eco1/src/`` and lists the release runs with
``+test=key_errors`` last.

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

The ECO's list holds thirteen runs, and the sign-off command's design check accepts at most
twelve. That check failed on this file with ``bench/runs: 13 runs (at most 12)`` while the bench
check passed all thirteen runs, so the ECO cannot pass the design check with the release runs
and ``key_errors`` as separate entries.
