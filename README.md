# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library (`flow/lib`, described in `doc/flow.rst`) that the other blocks of the die will
adopt. The die carries 32 copies.

![pbs_core after ECO 2, routing and fill](doc/images/pbs_core_eco2_routed.png)

*pbs_core of release 1.2 after ECO 2, routing and fill, drawn from the ECO's layout of run r28
(`runs/r28_release_1_2.rst`), commit 4a64948, the layout that run r29 signed off: the
accumulator banks at the west ends of the north and south edges, the key banks along the north
edge, the FFT-domain accumulators at the east under the MAC band, the delay lines in the middle,
the digit buffers and tables on the south edge. The supply wires are not drawn. The ECOs' cells
lie among the released ones and do not show at this scale; the pictures of releases 1.0 (run
r25) and 1.1 (run r26) are `doc/images/pbs_core_routed.png` and
`doc/images/pbs_core_eco1_routed.png`.*

## Status

**Release 1.2 (ECO 2) is commit 3b62464, signed off.** Run r29
(`runs/r29_release_1_2_signoff.rst`) ran `make signoff` on 3b62464 under
`signoff/pbs_core_eco2.toml` and gave **SIGNOFF PASS**: 30 checks passed and antenna, levels,
faults and record had nothing to judge; every own check that applies to the ECO's layout passed
beside it. The layout is the one that run r28 (`runs/r28_release_1_2.rst`) built from an empty
folder; r28's own sign-off had been stopped before its routing check ended. The figures below are
from run r29 unless a row says otherwise; the commit after 3b62464 adds the run's record and
documents.

**Release 1.1 is commit 86506b6**, signed off by run r26 (30 checks), and **release 1.0 is commit
1458ac1**, signed off by run r25 (29 checks). `make signoff-1.1` and `make signoff-1.0` sign them
off again; their views are in `views/1.1` and `views/1.0`. In run r28 release 1.0 was rebuilt in
an empty folder (its final DEF equal to runs r25 and r26, its committed views passing `rebuilt`)
and ECO 1 on it, whose final DEF, netlist, SPEF and GDS stayed unchanged through every change of
the flow library's ECO scripts; in run r29 release 1.1's views, built in that folder, passed
`rebuilt`, and a CI rehearsal of c5e5599 from an empty folder passed and rebuilt release 1.2's
final DEF byte for byte.

**Release 1.2 is release 1.1 with ECO 2** (`eco/eco2/README.rst`), which repairs three defects
of release 1.1: after both resets at their minimum lengths the core now has `ENABLE` 0 and
`STEPS` 630 in force (the copy after a core reset waits until the APB side has run five
`apb_pclk` cycles out of reset); step r of every batch uses BK_r whatever `STEPS` the batch
before had (each key half keeps the index of its GGSW's word 0, the sequencer names the index
each half must hold, and a stale half is emptied); and the four gated port outputs take the
registers' own synchronized reset, so they enter and leave reset on the registers' edge. It is a
functional ECO on release 1.1's routed and filled layout: the frozen RTL, testbench, scripts and
settings stay as released, the patches are in `eco/`, and `make` rebuilds releases 1.0 and 1.1
byte for byte. Ports, pins, outline, clocks, modes, constraints and registers are unchanged, the
abstract equals release 1.0's, and no released cell moved or changed size. Release 1.2 also
brings two checks of the flow's gate: the router report of a dropped ECO round, and the SLVT
share of the final layout (the table below).

Open, in `signoff/pending` with figures and causes:

- **Mutant survivors**: under each of the three configurations the mutant check passes its bars
  (26 of 30 and 14 of 20) with the same six mutants surviving. The project's proofs in
  `make formal` and `make eco-formal` answer five of them (two under stated assumptions) and an
  argument the sixth; sign-off decides none of them. The draws put no mutant into the ECOs'
  logic.

Weaknesses that no check closes:

- Releases 1.0 and 1.1 have no spare cells, so each ECO places new cells in free sites and
  routes the changed nets on every layer; neither is a metal-only change.
- The ECO's structural patch rebuilds whole cones: ECO 2 changes a single term of the register
  channel's `take`, and the 32 bits of its read answer and the 32 `KEY_ERRORS` bits are rebuilt
  with it, so it adds 1,105 cells and removes 557.
- ECO 2's new flops load leaves of the `core_clk` tree; the flow's setup margin at SS is +0.5 ps
  (sign-off's +7.3 ps).
- Hold at FF is +5.5 ps in sign-off (a shift path inside a transform lane), against the flow's
  +7.3 ps and release 1.1's +10.4 ps; flat timing with a top level has been seen to lose 4 to
  6 ps of hold inside a block on this kit, and no such timing has been run.
- The scan chains must stay within one flop of each other, so chains that run far from the
  changed units take new flops; their shift wires reach 368 um (release 1.1), with buffers.
- `reset_ports` forces a flop inside the core, which the sign-off bench does not allow, so it
  runs in `make eco-own-bench` only, on the RTL; its release-edge half cannot fail release 1.1.
- `min_reset` checks `STEPS` 630 in force at its ports only where the earlier `STEPS` was 1; the
  other rounds rest on the `TABLE_IM` write and the key credits.
- The bench places a `PERF_CLEAR` clear only within about 88 core cycles (`key_errors`).
- The patched bench's runs `key_errors` and `key_order` are extra benches, since the bench takes
  twelve runs at most: coverage and mutants count them, while sign-off's gate-level check runs
  the twelve release runs on the ECO's netlists, and the new logic rests on the equivalence
  proofs there.
- 28 clock nets with a 64 nm M7 spacing rule lie 32 nm from the top level's M7 tracks; no check
  covers this. `in_valid` and `in_ready` sit about 100 um from `in_data` on the west edge.
- Power and IR drop rest on the macros' typical-only views, so they are estimates.

Not run: flat timing with a top level (none exists yet), the DRC deck beyond the windows that
the command samples, toggle coverage on the patched RTL, and the global-route correlation and
stage margins on the ECOs' layouts, which judge stages that an ECO does not run.

Targets of release 1.2 from run r29 (`runs/r29_release_1_2_signoff.rst`), `make signoff` on 3b62464 under `signoff/pbs_core_eco2.toml` (SIGNOFF PASS), on the layout and ECO figures of run r28; release 1.1's are from run r26 and release 1.0's are in `runs/r25_release.rst`.

| target | specification | measured, release 1.2 (r29) | release 1.1 (r26) | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 (bench `workload`) | 1,536 | met |
| step latency | under 4,000 cycles | 3,372 (bench `workload`) | 3,372 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +7.3 ps (sign-off; +0.5 ps in the flow) | +10.0 ps | met |
| hold at SS and FF, 8 ps uncertainty | no violation | +5.5 ps at FF (sign-off; +7.3 ps in the flow) | +10.4 ps | met |
| slew, capacitance, fanout | Liberty limits | none over (sign-off electrical check) | none over | met |
| router violations, DRC, LVS | none | 0 router violations; sign-off's routing (0 opens, shorts or rule violations), DRC deck and LVS pass | all pass | met |
| static IR drop | at most 3% per rail, fed at the bumps | 2.42% VDD, 2.72% VSS (19.1 mV) | 2.41% VDD, 2.72% VSS | met |
| power | stated | 342.7 mW on the workload at TT (175.9 mW in the macros) | 342.2 mW | stated |
| SLVT cells | at most 25% of cells | 47,482 of 225,760 (21.03%, the flow's gate on the final layout) | 47,095 of 225,212 (20.91%) | met |
| ECO: cells added, removed, resized, moved; nets routed again | at most 1,150 added, none moved (the configuration's goals) | 1,105 added, 557 removed, 0 resized, 0 moved; 2,963 nets routed again by sign-off's count (1,650 destroyed and routed by the ECO stage) | 928, 267, 0, 0; 1,893 | met |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | all seven items pass against release 1.1's layout | pass against 1.0 | met |
| cells | about 85,000 in the requirements; 190,000 planned (the specification's Planned size) | 189,782 synthesized (sign-off's count), 225,760 in the ECO's layout | 188,993 and 225,212 | within the plan |
| die area | at most 93,700 um2 | 93,689 um2, the outline of release 1.0 | 93,689 um2 | met |
| per-layer R and C against OpenRCX | within 5% | every layer within 2.7% (M6 C) | within 2.3% | met |
| clock skew | reported | `core_clk` 34.5 ps at SS (331.2 to 365.7 ps), no untimed sink | 35.9 ps | reported |
| equivalence, scan shift | proved, all 16 chains | the patched RTL to its synthesis and to the ECO's final netlist proved; sign-off's `equiv` and `rtl` pass; 16 chains pass | proved; 16 chains | met |
| abstract, timing models, view SDCs | the top's M7 tracks open; within the integration notes' tolerances | the abstract equals release 1.0's; `check-abstract` passes in R0 and MY; `check-model` and `check-view-constraints` pass | the same | met |
| testbench, coverage, mutants | pass in under 40 s, 90% lines and branches, bars | the twelve release runs (`min_reset` as patched) on the patched RTL and both netlists, `key_errors` and `key_order` pass; 99.94% of lines and 99.51% of branches with only the 129 unread twiddle arms left out (99.6% and 99.0% by the design's own bench alone); mutants 27 of 30 and 17 of 20, six survivors | 99.93% and 99.50% counted the same way | met |
| toggle coverage | reported | not measured on the patched RTL | not measured | reported for 1.0 |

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
check, the own proofs on the release RTL and on ECO 2's (`eco-formal`), `signoff run --only
lock,design,bench,coverage,mutants` under release 1.0's and ECO 2's configurations, and the
patched bench's run that looks inside the core (`eco-own-bench`). The layout group builds
release 1.0 at full size through the final extraction with its floorplan, scan, technology and
routing checks, `signoff run --early` on the placed layout, the flow's gate and the equivalence
check, then ECO 1 and ECO 2 on it through detailed routing, fill and extraction with the same
checks on ECO 2's layout and netlist (`eco-` targets), the scan shift, the four-state reset
check on the patched RTL and the check of the committed `[frozen]` table.

`make signoff` signs off the latest release, 1.2: from a clean checkout it builds release 1.0 to
GDS, applies ECO 1 and ECO 2 (`make eco2`), builds the ECO's views, and runs `signoff run
signoff/pbs_core_eco2.toml --record` at the flow's six threads with every own check that applies
to the ECO's layout beside it; any miss fails it. `make signoff-1.1` and `make signoff-1.0` sign
off the earlier releases as runs r26 and r25 did. All run outside CI; a whole run took about four
hours in run r26 and 2 h 9 min in run r29, most of it the command's routing check. `doc/flow.rst` lists the stages, the ECO's targets, their make targets
and the own checks.

The views for chip integration are built with

    make views                # release 1.0, into build/flow/pbs_core/views
    make ECO=eco1 eco-views   # release 1.1, into build/eco1/flow/pbs_core/views
    make eco-views            # release 1.2, into build/eco2/flow/pbs_core/views

as GDS, abstract, a Liberty model for each corner, netlist, SPEF and a resolved SDC for each mode
and corner. The abstract, the models and the SDCs of each release are also committed, in
`views/1.0`, `views/1.1` and `views/1.2`, and sign-off holds them equal to the views just built.
At six threads the flow rebuilds every view byte for byte. `doc/integration.rst` says what they
contain, what the later releases change and what the top level must provide.

`build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top (release 1.0, frozen) |
| `tb/` | self-checking top-level testbench and macro simulation models (release 1.0, frozen) |
| `eco/` | functional ECOs on the released layouts: `eco1` (release 1.1, on 1.0) and `eco2` (release 1.2, on 1.1), each with its RTL and testbench patches, design description, make settings and notes |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check, the own proofs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of the three releases, locked limits, generated IR feed points and `[frozen]` tables, pending items |
| `views/` | the handed-over abstract, timing models and view constraints of each release |
| `doc/` | specification, interface, unit signals, integration notes, review results, flow reference |
| `runs/` | run table and records; `runs/signoff.csv` holds the whole runs' figures |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
