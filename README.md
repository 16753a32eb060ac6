# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library that the other blocks of the die will use. The die carries 32 copies.

![pbs_core after routing and fill](doc/images/pbs_core_routed.png)

*pbs_core after routing and fill, run r11 (`runs/r11_east_port_route.rst`), commit 10efb26: two
rows of accumulator banks at the west ends of the north and south edges, the key banks along the
north edge, the FFT-domain accumulators at the east, the delay lines in the middle, the digit
buffers and tables on the south edge. Every macro stands upright with its pins facing a shared
channel. The build of run r13 has the same floorplan.*

## Status

The design is **not signed off**. A whole sign-off run (`signoff run signoff/pbs_core.toml -j 2 --record`, run r13) was made on
the routed block of commit 97077d2, in both modes at SS, TT and FF. It was stopped before
its end, after 3 hours 44 minutes at two parallel jobs, so it gave no verdict and wrote no line
to `runs/signoff.csv`. Of its checks, lock, design, size, placement,
structure, equivalence, RTL against the netlist, crossings, LVS, grid, macros, power, parasitics,
slack, corners, bench and coverage passed. Static IR drop failed (43% on VDD and 57% on VSS at
the bumps, against 3%: no layer crosses the M9 straps, run r14), and slew failed at 31 pins of the
scan controls' nets, which the ECO of 8e3cc9c now repairs (on that layout `--only electrical,slack` passes, setup +3.9 ps, hold +10.6 ps). DRC (30 of 193 windows), the router's rule check, gate-level simulation (every run that had ended passed), mutants and the SDC audit had not ended; their partial state is in run r13. The project's
own checks pass on the same layout except the global-route delay correlation (10 of 200 paths
beyond 5%). The cell count stays over the plan: 193,576 synthesized against about 85,000.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, sign-off r13, 97077d2 | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, r13, 97077d2 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +4.0 ps WNS in sign-off (func, SS); shift +3.96 ns | r13, 97077d2 | met |
| hold at SS and FF, 8 ps uncertainty | no violation | +10.6 ps WNS in sign-off (FF), +26.7 ps at SS | r13, 97077d2 | met |
| slew, capacitance, fanout | Liberty limits | 31 pins over 320 ps in r13; none after the ECO fix (`--only electrical,slack` passes) | r13, 97077d2; 8e3cc9c | met |
| router violations, DRC, LVS | none | 0 router violations in the flow; LVS pass; sign-off DRC and routing checks not ended | r13, 97077d2 | open |
| static IR drop | at most 3% per rail, fed at the bumps | 43.2% VDD, 56.8% VSS | r13, r14, 97077d2 | open |
| power, density | stated | 223 mW on the bench's workload at TT (64 mW in the macros, 6 mW leakage), 2.4 W/mm2 | r13, 97077d2 | stated |
| hold buffers (review R11) | counted | 9,433; hold +11.1 ps at FF | r13, 97077d2 | stated |
| cells | about 85,000 (170,000 planned in the limits) | 193,576 synthesized, 217,173 routed; 137,712 at one lane | r13, 97077d2; r06 | open |
| SLVT share | at most 25% of cells | 17.3% | r13, 97077d2 | met |
| utilization at the floorplan | 62% | 62.0% (25,139 um2 of synthesized cells, 30,123 um2 of macros) | r13, 97077d2 | met |
| outline | 1.4:1, east-west | die 363.64 x 259.74 um (94,452 um2), core 355.00 x 251.10 um (89,139 um2) | r13, 97077d2 | met |
| per-layer R and C against OpenRCX, M2 to M7 | within 5% | within 2.0% on every layer | `check-rc`, r09, 97077d2 | met |
| global-route delay of the 200 worst paths | within 5% of extracted | mean -0.3%, 10 paths beyond 5% | `check-correlation`, r13, 97077d2 | open |
| stage margins, placement to detailed route | within 20 ps on average | -1.6, -4.7, -3.8, -0.2 ps | `check-margins`, r09, 97077d2 | met |
| clock skew and insertion | reported | `core_clk` 46.5 ps skew at SS, 326 to 372 ps; no untimed sink | `clock-skew`, r13, 97077d2 | reported |
| scan shift through every chain | all 16 chains | 16 pass | `scan-shift`, r13, 97077d2 | met |
| equivalence of the final netlist | proved | proved through the synthesized netlist | `equiv`, r12, 97077d2 | met |
| testbench, coverage, mutants | pass, 90% lines and branches, bars | pass (11 runs, 36 s), 99.8% lines, 99.1% branches, 28 of 30 and 18 of 20 | CI rehearsal at 7d57afe | met |

`pbs_core` is the only level, so its own timing is the flat timing of the block; no timing across
levels exists to be run. `signoff/pending` lists every miss with its figure; the checks that had not ended in run r13 are named above and in its record.

Known limitations of the arithmetic, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt, and the 32-bit FFT-domain accumulators limit the datapath itself to about 2^-10 rms.

`LANES` = 1 is built and passes the bench at 3,072 cycles a product (run r06). It synthesizes to
137,712 cells, nearer the planned 85,000 than the 193,576 of two lanes, but misses the
specification's 1,536 cycles a product, so `LANES` = 2 stays the built value. The whole sign-off
run of two lanes fits this machine at two parallel jobs. One lane has not been placed or routed,
and CI builds only two lanes.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow at full size from synthesis
through detailed routing, the ECO and the final extraction, the floorplan, scan, technology and
routing checks, `signoff run --early` on the placed layout, and last the flow's gate and the
equivalence check. `make check-flow` fails on an unconstrained endpoint, a constraint that matches
nothing, a macro that is not fixed in a legal orientation inside the core, an unconnected supply
pin, an unrouted net, and on router violations or negative slack in either mode at either corner
unless `signoff/pending` lists them. `make equiv` proves the final netlist (scan chains, clock
tree and hold buffers included) equal to the RTL from reset, with the scan controls held low,
through the synthesized netlist in two proofs.

`make signoff` rebuilds every stage from a clean checkout to GDS, the ECO and the hand-off views
included, runs the whole sign-off command with `--record`, and then the project's own checks:
IR feed points against the final straps, the four-state reset check, floorplan, technology and
routing checks, delay, R and C, and stage-margin correlation, the flow's gate, equivalence, a scan
shift simulation through every chain, clock insertion and skew at every sink, and the power and
hold-buffer report. It runs outside CI. At two parallel sign-off jobs (about 34 GB) the sign-off
command alone takes over four hours on this block; its DRC deck takes about 80 minutes at six.

Single steps: `make bench`, `make model-test`, `make cases`, `make xcheck`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`
(GDS), `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC), `make check-floorplan`,
`make check-tech`, `make check-route`, `make check-correlation`, `make check-rc`,
`make check-margins`, `make check-flow`, `make equiv`, `make scan-shift`, `make clock-skew`,
`make power-report`, `make early`. Each layout stage saves a DEF and is redone only when the
content of its inputs changes. `LANES=1` on the make command line builds one lane; the bench
takes it as `BUILD_ARGS=-GLANES=1 bash tb/run.sh`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs
off), Verilator, Python 3 with numpy and pytest, OpenROAD and its `sta` (pictures, per-layer
extraction, the flow's gate, clock skew), KLayout (GDS merge) and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs
each step. `build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top |
| `tb/` | self-checking top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | own checks (floorplan and scan, technology set-up, delay, R and C and margin correlation, the flow's gate, scan shift, clock skew, power report), the IR feed-point generator and the picture scaler |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points, pending items |
| `doc/` | specification, interface, unit signals, integration notes, review results |
| `runs/` | run table and records; `make signoff` adds each whole run's figures to `runs/signoff.csv` |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
