# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library (`flow/lib`, described in `doc/flow.rst`) that the other blocks of the die will
adopt. The die carries 32 copies.

![pbs_core after ECO 1, routing and fill](doc/images/pbs_core_eco1_routed.png)

*pbs_core of release 1.1 after ECO 1, routing and fill, drawn from the ECO's layout of run r26
(`runs/r26_release_1_1.rst`), commit 86506b6: the accumulator banks at the west ends of the
north and south edges, the key banks along the north edge, the FFT-domain accumulators at the
east under the MAC band, the delay lines in the middle, the digit buffers and tables on the
south edge. The supply wires are not drawn. ECO 1's cells lie among the released ones and do not
show at this scale; release 1.0's picture (run r25) is `doc/images/pbs_core_routed.png`.*

## Status

**Release 1.1 is commit 86506b6.** Its release run r26 (`runs/r26_release_1_1.rst`) built release
1.0 from an empty build folder at the flow's six threads (its final DEF, netlist, SPEF and GDS
equal run r25's byte for byte), applied ECO 1, built and committed the ECO's views, and ran
`make signoff`: the sign-off command under `signoff/pbs_core_eco1.toml` gave **SIGNOFF PASS**
(30 checks passed, `frozen` included), and every own check that applies to the ECO's layout
passed. The committed views of release 1.0 still pass `rebuilt` under `signoff/pbs_core.toml`.
The commits after 86506b6 add the run's record, its report excerpts, the layout picture and the
documents, and change only the order of the CI target (the patched copy is made before its two
groups start), which no stage and no check of the run reads.

**Release 1.0 is commit 1458ac1**, signed off by its release run r25 (`runs/r25_release.rst`):
SIGNOFF PASS with 29 checks and every own check passed. `make signoff-1.0` signs it off again,
and its committed views are in `views/1.0`.

**Release 1.1 is release 1.0 with ECO 1** (`eco/eco1/README.rst`): the read-only register
`KEY_ERRORS` at 0x038 counts key words that arrive with no credit outstanding and partly
written key halves that are abandoned, `PERF_CLEAR` [1] clears it and `STATUS` [10] shows it
(interface description, *Key error counters*). It is a functional ECO on release 1.0's routed
and filled layout: the frozen RTL, testbench, scripts and settings stay as released, and
`make` still rebuilds release 1.0 byte for byte. Ports, pins, outline, clocks, modes and
constraints are unchanged, the abstract equals release 1.0's, and no released cell moved.

Open, in `signoff/pending` with figures and causes:

- **Mutant survivors**: 27 of 30 and 17 of 20 caught under both configurations, against bars of
  26 and 14, with the same six survivors. Survivors 20, 21, 91, 92 and 95 are answered by the
  project's proofs in `make formal` (two under stated assumptions) and 22 by an argument only;
  sign-off decides none of them. The draw put no mutant into ECO 1's logic.

Weaknesses that no check closes:

- Release 1.0 has no spare cells, so ECO 1 places new cells in free sites and routes the changed
  nets on every layer; it is not a metal-only change. A later revision should carry spare cells.
- The scan chains must stay within one flop of each other, so chains that run far from the
  register block take new flops too; their shift wires reach 368 um, with buffers.
- The bench places a `PERF_CLEAR` clear only within about 88 core cycles, so a clear that also
  counted the event of its own cycle (against the interface description) passes `key_errors`.
  The run allows up to four cycles from the port to the count, a bench assumption. After each
  core reset the first read of `KEY_ERRORS` completed without `apb_pslverr`, so the refused
  case of that window was not exercised.
- The patched testbench's run `key_errors` is an extra bench, since the bench takes twelve runs
  at most: coverage and mutants count it, while sign-off's gate-level check runs the twelve
  release runs on the ECO's netlists, and the new register rests on the equivalence proofs there.
- `check-model` missed on `out_valid` on run r23 (4.7 and 5.8 ps) and has passed since the east
  port stage moved to its pins; the cause of that gap was not traced.
- 28 clock nets with a 64 nm M7 spacing rule lie 32 nm from the top level's M7 tracks; no check
  covers this.
- `in_valid` and `in_ready` sit about 100 um from `in_data` on the west edge.
- The global route's own repair can still leave wires over 50 um.
- The view SDCs at SS differ from the block's own by up to 1.60 ps (release 1.0), within the
  stated 2 ps, because the plain timer counts the macros' clock pins into the mean clock arrival.
- Power and IR drop rest on the macros' typical-only views, so they are estimates.

Not run: flat timing with a top level (none exists yet), the DRC deck beyond the windows that
the command samples, a CI rehearsal of the head (`make ci` now runs both releases' steps in two groups side by side; this landing's CI run is its first whole run), and the global-route correlation and
stage margins on the ECO's layout, which judge stages that the ECO does not run.

Targets of release 1.1 from its release run r26 (`runs/r26_release_1_1.rst`), `make signoff` on 86506b6 under `signoff/pbs_core_eco1.toml`; release 1.0's are in `runs/r25_release.rst`.

| target | specification | measured, release 1.1 | release 1.0 (r25) | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 (bench `workload`) | 1,536 | met |
| step latency | under 4,000 cycles | 3,372 (bench `workload`) | 3,372 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +10.0 ps WNS (sign-off timing), +3.3 ps in the flow | +10.9 ps | signed off |
| hold at SS and FF, 8 ps uncertainty | no violation | +10.4 ps WNS at FF (sign-off timing) | +10.4 ps | signed off |
| slew, capacitance, fanout | Liberty limits | none over (sign-off electrical check) | none over | signed off |
| router violations, DRC, LVS | none | 0 router violations; the sign-off routing check, the DRC deck and LVS pass | the same | signed off |
| static IR drop | at most 3% per rail, fed at the bumps | 2.41% VDD, 2.72% VSS | 2.41% VDD, 2.72% VSS | signed off |
| power | stated | 342.2 mW on the bench's workload at TT with the specification's added macro power (176 mW in the macros); estimates, since the macros' views are typical only | 342.1 mW | stated |
| ECO: cells added, removed, resized, moved; nets routed again | at most 950 added, none moved (the configuration's goals) | 928 added, 267 removed, 0 resized, 0 moved; 1,893 nets routed again (sign-off's `frozen` check) | - | signed off |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | all seven items pass against release 1.0's layout | - | signed off |
| cells | about 85,000 in the requirements; 190,000 planned (the specification's Planned size) | 188,993 synthesized from the patched RTL besides the macros, 225,212 in the ECO's layout | 189,694 and 224,551 | within the plan |
| die area | at most 93,700 um2 | 93,689 um2, the outline of release 1.0 | 93,689 um2 | signed off |
| per-layer R and C against OpenRCX | within 5% | every layer within 2.3% (M6 C) | within 2.3% | met |
| clock skew | reported | `core_clk` 35.9 ps at SS (329.9 to 365.9 ps), no untimed sink | 36.9 ps | reported |
| equivalence, scan shift | proved, all 16 chains | the patched RTL to its synthesis (124.5 s) and to the ECO's final netlist (162.9 s) proved; sign-off's `equiv` and `rtl` pass; 16 chains pass | proved; 16 chains | met |
| abstract, timing models, view SDCs | the top's M7 tracks open; within the integration notes' tolerances | the abstract equals release 1.0's; `check-abstract` passes in R0 and MY; `check-model` within 1.13 ps; `check-view-constraints` within 0.78 ps | within 1.02 and 1.60 ps | met |
| testbench, coverage, mutants | pass in under 40 s, 90% lines and branches, bars | the twelve release runs on the patched RTL and both netlists and `key_errors` pass, lines 99.93%, branches 99.36%, mutants 27 of 30 and 17 of 20 | 12 runs, 99.78% and 99.13% | signed off |
| toggle coverage | reported | not measured on the patched RTL | 98.67% of the points that can toggle | reported for 1.0 |

The arithmetic's known limitation, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt. `LANES` = 1 is built and passes the bench at 3,072 cycles a product (run r06) but
misses the specification's 1,536, so `LANES` = 2 stays. Earlier runs and their findings are in
`runs/README.rst` and `doc/design_review.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs
off. The team's synthesis, layout, simulation and equivalence tools, and which one runs each
step, are named in `tools/README.rst`. Besides them: Verilator, Python 3 with numpy and pytest,
GNU patch (the ECO's patches), OpenROAD and its `sta` (pictures, per-layer extraction, the
flow's gate, clock skew, the view constraints), KLayout (GDS merge), and SymbiYosys with Yosys
and Yices (the own proofs and the toggle coverage's list of tied bits).

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs two groups side by side. The function group runs the model's tests, the four-state reset
check, the own proofs, and `signoff run --only lock,design,bench,coverage,mutants` under both
configurations (release 1.0's and ECO 1's). The layout group builds release 1.0 at full size
through the final extraction with its floorplan, scan, technology and routing checks,
`signoff run --early` on the placed layout, the flow's gate and the equivalence check, then
ECO 1 on it through detailed routing, fill and extraction with the same checks on the ECO's
layout and netlist (`eco-` targets), the scan shift, the four-state reset check on the patched
RTL and the check of the committed `[frozen]` table.

`make signoff` signs off the latest release, 1.1: from a clean checkout it builds release 1.0 to
GDS, applies ECO 1 (`make eco1`), builds the ECO's views, and runs `signoff run
signoff/pbs_core_eco1.toml --record` at the flow's six threads with every own check that applies
to the ECO's layout beside it; any miss fails it. `make signoff-1.0` signs off release 1.0 as
run r25 did. Both run outside CI; a whole run takes about 3 hours 46 minutes, most of it the
command's routing check. `doc/flow.rst` lists the stages, the ECO's targets, their make targets
and the own checks.

The views for chip integration are built with

    make views        # release 1.0, into build/flow/pbs_core/views
    make eco-views    # release 1.1, into build/eco1/flow/pbs_core/views

as GDS, abstract, a Liberty model for each corner, netlist, SPEF and a resolved SDC for each mode
and corner. The abstract, the models and the SDCs of each release are also committed, in
`views/1.0` and `views/1.1`, and sign-off holds them equal to the views just built. At six
threads the flow rebuilds every view byte for byte. `doc/integration.rst` says what they contain,
what release 1.1 changes and what the top level must provide.

`build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top (release 1.0, frozen) |
| `tb/` | self-checking top-level testbench and macro simulation models (release 1.0, frozen) |
| `eco/` | functional ECOs on the released layout: `eco1` (release 1.1), with its RTL and testbench patches, design description and notes |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check, the own proofs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both releases, locked limits, generated IR feed points and `[frozen]` table, pending items |
| `views/` | the handed-over abstract, timing models and view constraints of each release |
| `doc/` | specification, interface, unit signals, integration notes, review results, flow reference |
| `runs/` | run table and records; `runs/signoff.csv` holds the whole runs' figures |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
