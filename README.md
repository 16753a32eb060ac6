# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library (`flow/lib`, described in `doc/flow.rst`) that the other blocks of the die will
adopt. The die carries 32 copies.

![pbs_core after routing and fill](doc/images/pbs_core_routed.png)

*pbs_core after routing and fill, release run r25 (`runs/r25_release.rst`), commit 1458ac1: the
accumulator banks at the west ends of the north and south edges, the key banks along the north
edge, the FFT-domain accumulators at the east under the MAC band, where the east port stage
stands at its pins, the delay lines in the middle, the digit buffers and tables on the south
edge. The supply wires are not drawn.*

## Status

**Release 1.0 is commit 1458ac1.** Its release run r25 (`runs/r25_release.rst`) built the frozen
RTL and outline from an empty build folder at the flow's six threads, built the views, and ran
`make signoff`: the sign-off command gave **SIGNOFF PASS** (29 checks passed), and every own check
passed. The commits after 1458ac1 add only the run's record, its report excerpts and the
documents. The handed-over abstract, timing models and view constraints in `views/` are those of
that build.

Open, in `signoff/pending` with figures and causes:

- **Mutant survivors**: 27 of 30 and 17 of 20 caught, against bars of 26 and 14. Survivors 20,
  21, 91, 92 and 95 are answered by the project's proofs in `make formal` (two under stated
  assumptions) and 22 by an argument only; sign-off decides none of them.

Weaknesses that no check closes:

- `check-model` missed on `out_valid` on run r23 (4.7 and 5.8 ps) and has passed since the east
  port stage moved to its pins; the cause of that gap was not traced.
- 28 clock nets with a 64 nm M7 spacing rule lie 32 nm from the top level's M7 tracks; no check
  covers this.
- `in_valid` and `in_ready` sit about 100 um from `in_data` on the west edge.
- The global route's own repair can still leave wires over 50 um.
- The view SDCs at SS differ from the block's own by up to 1.60 ps, within the stated 2 ps,
  because the plain timer counts the macros' clock pins into the mean clock arrival.
- Power and IR drop rest on the macros' typical-only views, so they are estimates.

Not run: flat timing with a top level (none exists yet), and the DRC deck beyond the windows that
the command samples (its note in the run record).

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, r25, 1458ac1 | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, r25, 1458ac1 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +10.9 ps WNS (sign-off timing), +3.3 ps in the flow | r25, 1458ac1 | signed off |
| hold at SS and FF, 8 ps uncertainty | no violation | +10.4 ps WNS at FF (sign-off timing) | r25, 1458ac1 | signed off |
| slew, capacitance, fanout | Liberty limits | none over (sign-off electrical check) | r25, 1458ac1 | signed off |
| router violations, DRC, LVS | none | 0 router violations; the sign-off routing check, the DRC deck (no class beyond a stock block's) and LVS pass | r25, 1458ac1 | signed off |
| static IR drop | at most 3% per rail, fed at the bumps | 2.41% VDD, 2.72% VSS | r25, 1458ac1 | signed off |
| power, density | stated | 342 mW on the bench's workload at TT with the specification's added macro power (176 mW in the macros), about 230 mW by the instances' Liberty views alone; 3.7 W/mm2, 2.5 W/mm2 without the added power; estimates, since the macros' views are typical only | r25, 1458ac1 | stated |
| cells | about 85,000 in the requirements; 190,000 planned (the specification's Planned size) | 189,694 synthesized besides the macros, 224,551 routed | r25, 1458ac1 | within the plan |
| die area | at most 93,700 um2 | 93,689 um2, 62.06% at the floorplan, 1.400:1 | r25, 1458ac1 | signed off |
| SLVT share | at most 25% of cells | 20.9% | r25, 1458ac1 | met |
| per-layer R and C against OpenRCX | within 5% | every layer within 2.3% (M6 C) | `check-rc`, r25 | met |
| global-route delay of the 200 worst paths | within 5% of extracted | -0.2% on average, -1.9% to +2.2% | `check-correlation`, r25 | met |
| stage margins | within 20 ps on average | +5.6, +11.1, -3.3, -0.8 ps | `check-margins`, r25 | met |
| clock skew | reported | `core_clk` 36.9 ps at SS (328.8 to 365.7 ps), no untimed sink | `clock-skew`, r25 | reported |
| port slack by interface | reported | setup at SS: `key_` +39.8, `out_` +66.2, `in_` +84.5 ps; hold at FF from +12.9 ps (`apb_`) | `port-slack`, r25 | reported |
| equivalence, scan shift | proved, all 16 chains | proved in two steps (147 s and 160 s); 16 chains pass | r25 | met |
| abstract, timing models, view SDCs | the top's M7 tracks open; within the integration notes' tolerances | `check-abstract` passes in R0 and MY; `check-model` within 1.02 ps; `check-view-constraints` within 1.60 ps | r25 | met |
| testbench, coverage, mutants | pass in under 40 s, 90% lines and branches, bars | 12 runs pass, lines 99.78%, branches 99.13%, mutants 27 of 30 and 17 of 20 | r25, 1458ac1 | signed off |
| toggle coverage | reported | 98.67% of the points that can toggle (69.03% of all), 98.52% in the multipliers' rows and trees | `make toggle-coverage` on the frozen RTL, d559a76 | reported |

The arithmetic's known limitation, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt. `LANES` = 1 is built and passes the bench at 3,072 cycles a product (run r06) but
misses the specification's 1,536, so `LANES` = 2 stays. Earlier runs and their findings are in
`runs/README.rst` and `doc/design_review.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs
off. The team's synthesis, layout, simulation and equivalence tools, and which one runs each
step, are named in `tools/README.rst`. Besides them: Verilator, Python 3 with numpy and pytest,
OpenROAD and its `sta` (pictures, per-layer extraction, the flow's gate, clock skew, the view
constraints), KLayout (GDS merge), and SymbiYosys with Yosys and Yices (the own proofs and the
toggle coverage's list of tied bits).

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the four-state reset check, the own proofs, `signoff run --only
lock,design,bench,coverage,mutants`, the flow at full size through the final extraction, the
floorplan, scan, technology and routing checks, `signoff run --early` on the placed layout, the
flow's gate and the equivalence check.

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the
whole sign-off command with `--record` at the flow's six threads and every own check beside it;
any miss fails it. It runs outside CI and took 3 hours 46 minutes for the command, with the own checks beside it in run r25. `doc/flow.rst` lists the
stages, their make targets and the own checks.

The views for chip integration are built with

    make views

into `build/flow/pbs_core/views`: GDS, abstract, a Liberty model for each corner, netlist, SPEF
and a resolved SDC for each mode and corner. The abstract, the models and the SDCs are also
committed in `views/` from the release build, and sign-off holds them equal to the views just
built. At six threads the flow rebuilds every view byte for byte. `doc/integration.rst` says
what they contain and what the top level must provide.

`build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top |
| `tb/` | self-checking top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check, the own proofs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points, pending items |
| `views/` | the handed-over abstract, timing models and view constraints |
| `doc/` | specification, interface, unit signals, integration notes, review results, flow reference |
| `runs/` | run table and records; `runs/signoff.csv` holds the last whole run's figures |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
