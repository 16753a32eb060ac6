# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library that the other blocks of the die will use. The die carries 32 copies.

![pbs_core after routing and fill](doc/images/pbs_core_routed.png)

*pbs_core after routing and fill, run r19 (`runs/r19_whole_signoff.rst`), commit dbf0a7b: two
rows of accumulator banks at the west ends of the north and south edges, the key banks along the
north edge, the FFT-domain accumulators at the east, the delay lines in the middle, the digit
buffers and tables on the south edge. Every macro stands upright with its pins facing a shared
channel. The supply wires are not drawn.*

## Status

The layout is **signed off**. The whole sign-off run r19 (`signoff run signoff/pbs_core.toml
-j 6 --record`, 4 h 4 min) on the layout of commit dbf0a7b, in both modes at SS, TT and FF,
ended **SIGNOFF PASS** with all 28 checks passed: lock, size, design, structure, bench, grid,
placement, coverage, equivalence, crossings, RTL, LVS, gate-level simulation, power, macros,
electrical, parasitics, IR drop, slack, corners, mutants, DRC (193 windows, only the classes that
stock blocks break), the SDC audit (exceptions, constrained, clocks, sdc), routing and goals. Its
figures are in `runs/signoff.csv`.

The head builds the same final DEF byte for byte (a CI rehearsal of 442ce93 from an empty build
folder, at the flow's default of six threads). After the run, the bench and the cases changed:
`rot` carries a crafted product that catches mutant survivor 14, and the bench's start-up writes
`STEPS` and `CTRL` at speed. These passed CI's sign-off steps (lock, design, bench, coverage,
mutants) and the CI rehearsal, not a whole run. `signoff/pending` lists what stays open as the
project's own items, which the command does not judge: the cell count, three mutant survivors
(answered by the project's own proofs, two of them under stated assumptions), the bench's time, and an interface timing
that the description leaves unstated. VSS drop keeps only 0.09 points of margin.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, sign-off r19, dbf0a7b | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, r19, dbf0a7b | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +11.2 ps WNS in sign-off | r19, dbf0a7b | met |
| hold at SS and FF, 8 ps uncertainty | no violation | +10.4 ps WNS in sign-off (FF, a scan path) | r19, dbf0a7b | met |
| slew, capacitance, fanout | Liberty limits | none over in sign-off | r19, dbf0a7b | met |
| router violations, DRC, LVS | none | 0 router violations; routing (0 opens, shorts or rule violations), DRC deck (stock classes only) and LVS pass in sign-off | r19, dbf0a7b | met |
| static IR drop | at most 3% per rail, fed at the bumps | 2.34% VDD (a delay line's register file), 2.91% VSS (south-east clock leaves) | r19, dbf0a7b | met, VSS by 0.09 points |
| power, density | stated | 338 mW on the bench's workload at TT with the specification's added macro power (176 mW in the macros), about 226 mW by the instances' Liberty views alone; 3.6 W/mm2, 2.4 W/mm2 without the added power | r19, dbf0a7b | stated |
| hold buffers (review R11) | counted | 9,520 with hold +10.4 ps in sign-off | r19, dbf0a7b | stated |
| cells | about 85,000 (170,000 planned in the limits) | 193,536 synthesized besides the macros, 217,840 routed; 137,712 at one lane | r06; r19, dbf0a7b | open |
| SLVT share | at most 25% of cells | 18.2% | r19, dbf0a7b | met |
| utilization at the floorplan | 62% | 62.0% (25,139 um2 of synthesized cells, 30,123 um2 of macros) | r19, dbf0a7b | met |
| outline | 1.4:1, east-west | die 363.64 x 259.74 um (94,451 um2), core 355.00 x 251.10 um (89,139 um2) | r19, dbf0a7b | met |
| per-layer R and C against OpenRCX, M2 to M7 | within 5% | every layer within 0.3% (M7 C 0.1787 extracted, 0.1781 set up) | `check-rc`, r19, dbf0a7b | met |
| global-route delay of the 200 worst paths | within 5% of extracted | mean -0.2%, -2.4% to +3.0%, none beyond 5% | `check-correlation`, r19, dbf0a7b | met |
| stage margins, placement to detailed route | within 20 ps on average | -3.0, -5.8, -4.5, -0.6 ps | `check-margins`, r19, dbf0a7b | met |
| clock skew and insertion | reported | `core_clk` 30.7 ps skew at SS, 334 to 365 ps, macro clock pins 340 to 360 ps; no untimed sink | `clock-skew`, r19, dbf0a7b | reported |
| scan shift through every chain | all 16 chains | 16 pass | `scan-shift`, r19, dbf0a7b | met |
| equivalence of the final netlist | proved | proved through the synthesized netlist in two proofs (119 s and 183 s); sign-off equivalence passes | `equiv`, r19, dbf0a7b | met |
| testbench, coverage, mutants | pass, 90% lines and branches, bars | pass (11 runs, 54 s on a loaded machine), lines 99.78%, branches 99.13%, mutants 29 of 30 and 18 of 20; survivors 22, 91 and 94 answered by `make formal` (91 proved; 22 and 94 proved at their units under stated assumptions) | r19; CI rehearsal of 442ce93 | met, bench time open |

Toggle coverage of the RTL over the eleven bench runs is 68.94% of 227,692 points (`make
toggle-coverage` on 93befb6; `tb/README.rst` lists the lowest modules and their causes). The
partial-product rows and reduction trees of the multipliers hold half of the points, and 40.9% of
those toggle, against 97.0% in the rest of the RTL. It is a measurement, not a sign-off figure:
sign-off holds only emitted Verilog to toggles (85%), and judges hand-written RTL such as this by
lines and branches.

`pbs_core` is the only level, so its own timing is the flat timing of the block; no timing across
levels exists to be run. `signoff/pending` lists every miss with its figure.

Known limitations of the arithmetic, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt, and the 32-bit FFT-domain accumulators limit the datapath itself to about 2^-10 rms.

`LANES` = 1 is built and passes the bench at 3,072 cycles a product (run r06). It synthesizes to
137,712 cells, nearer the planned 85,000 than the 193,536 of two lanes, but misses the
specification's 1,536 cycles a product, so `LANES` = 2 stays the built value. One lane has not
been placed or routed, and CI builds only two lanes.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the four-state reset check, the project's own proofs (`make formal`),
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
IR feed points against the final straps, the four-state reset check, the own proofs, floorplan, technology and
routing checks, delay, R and C, and stage-margin correlation, the flow's gate, equivalence, a scan
shift simulation through every chain, clock insertion and skew at every sink, and the power and
hold-buffer report. It runs outside CI. At six parallel sign-off jobs the sign-off command alone
took 2 hours 12 minutes on this block (run r16), and 4 hours 4 minutes beside other work (run r19); its own process holds about 14 GB, and two
parallel jobs took over four hours. `make ir-estimate` is the flow's own estimate of the drop at
the bumps (uniform power by cell area, the macros at their figures), for choosing a grid; it is
no sign-off figure.

Single steps: `make bench`, `make model-test`, `make cases`, `make xcheck`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`
(GDS), `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC), `make check-floorplan`,
`make check-tech`, `make check-route`, `make check-correlation`, `make check-rc`,
`make check-margins`, `make check-flow`, `make equiv`, `make scan-shift`, `make clock-skew`,
`make power-report`, `make ir-estimate`, `make formal`, `make early`, `make toggle-coverage`
(outside CI, about 11 minutes). Each layout stage saves a DEF and is redone only when the
content of its inputs changes. `LANES=1` on the make command line builds one lane; the bench
takes it as `BUILD_ARGS=-GLANES=1 bash tb/run.sh`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs
off), Verilator, Python 3 with numpy and pytest, OpenROAD and its `sta` (pictures, per-layer
extraction, the flow's gate, clock skew), KLayout (GDS merge), SymbiYosys with Yosys and Yices
(the own proofs) and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs
each step. `build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top |
| `tb/` | self-checking top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check, the own proofs (`tests/formal`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | own checks (floorplan and scan, technology set-up, delay, R and C and margin correlation, the flow's gate, scan shift, clock skew, power report), the toggle coverage report, the IR feed-point generator and the picture scaler |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points, pending items |
| `doc/` | specification, interface, unit signals, integration notes, review results |
| `runs/` | run table and records; `signoff run --record` (in `make signoff`) writes each whole run's figures to `runs/signoff.csv` |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
