# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library that the other blocks of the die will use. The die carries 32 copies.

![pbs_core after routing and fill](doc/images/pbs_core_routed.png)

*pbs_core after routing and fill, run r17 (`runs/r17_macro_straps.rst`), commit f37633d: two
rows of accumulator banks at the west ends of the north and south edges, the key banks along the
north edge, the FFT-domain accumulators at the east, the delay lines in the middle, the digit
buffers and tables on the south edge. Every macro stands upright with its pins facing a shared
channel. The supply wires are not drawn.*

## Status

The design is **not signed off**. The last whole sign-off run (`signoff run
signoff/pbs_core.toml -j 6 --record`, run r16, 2 h 12 min) ended on the layout of commit
5bcbae1, in both modes at SS, TT and FF: **SIGNOFF FAIL**, with 26 checks passed, IR drop open
(4.13% on VDD and 3.54% on VSS at the bumps, against 3%) and drc and record failed only because
`signoff/pending` still held their rows from run r13, under which nothing failed any more. Every
other check passed: lock, size, placement, design, structure, bench, grid, coverage, crossings,
equivalence, LVS, electrical, parasitics, slack, corners, power, RTL, gate-level simulation,
macros, mutants, the SDC audit (exceptions, constrained, clocks, sdc), routing and goals; the DRC
deck itself passed on 193 windows with only the classes that stock blocks break. Its figures
are in `runs/signoff.csv`.

The head commit has changed the power grid since (run r17): M7 straps on every track group over
each macro, because the worst drop sat at the delay lines' register files. On that layout
(commit f37633d; the head's flow rebuilds it byte for byte at six threads) `signoff run --only grid,power,ir`
passed both rails (2.34% on VDD, 2.91% on VSS) and failed only on the stale pending row
`pbs_core:ir`, since removed. `--only slack,electrical,parasitics,corners,lvs,drc` passed slack
(setup +11.6 ps, hold +9.7 ps), electrical, parasitics, corners and LVS, and failed DRC on one
rule, V7.M7.EN.1 (3 markers in the 193 windows checked), where core-grid M7 straps end inside
M8 straps of their net at the macro grids' edges. The head (316e0b0) removes the 59 V7 arrays
that reach such ends; on its layout `--only drc` passes (only stock classes) and
`--only grid,power,ir` reads 2.34% on VDD and 2.91% on VSS. The router's check was not run on
either layout.
No whole run has been made on them. `signoff/pending` lists what stays open: M7's
capacitance against the RC table (-6.5%, since the straps over the macros), the cell count, four
mutant survivors and the bench's time.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, sign-off r16, 5bcbae1 | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, r16, 5bcbae1 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps, both modes | +10.0 ps WNS in sign-off; +11.6 ps at f37633d | r16, 5bcbae1; r17, f37633d | met |
| hold at SS and FF, 8 ps uncertainty | no violation | +9.5 ps WNS in sign-off; +9.7 ps at f37633d | r16, 5bcbae1; r17, f37633d | met |
| slew, capacitance, fanout | Liberty limits | none over in sign-off | r16, 5bcbae1; r17, f37633d | met |
| router violations, DRC, LVS | none | 0 router violations; routing, DRC deck (stock classes only) and LVS pass in sign-off at 5bcbae1; at f37633d LVS passes and the DRC deck fails V7.M7.EN.1 (3 markers), which 316e0b0 removes (DRC deck passes); the router's check not run on either | r16, 5bcbae1; r17, f37633d, 316e0b0 | met, but routing check not run on the head's layout |
| static IR drop | at most 3% per rail, fed at the bumps | 4.13% VDD, 3.54% VSS at 5bcbae1; 2.34% VDD, 2.91% VSS at f37633d; 2.34% VDD, 2.91% VSS at 316e0b0 | r16, 5bcbae1; r17, f37633d, 316e0b0 | met |
| power, density | stated | 227 mW on the bench's workload at TT (64 mW in the macros by Liberty, 112 mW more added to them for the drop analysis), 2.4 W/mm2; 3.6 W/mm2 with the added power | r16, 5bcbae1 | stated |
| hold buffers (review R11) | counted | 11,206 with hold +9.5 ps in sign-off (r16, 5bcbae1); 10,898 at f37633d | r17, f37633d | stated |
| cells | about 85,000 (170,000 planned in the limits) | 193,536 synthesized besides the macros, 219,465 routed; 137,712 at one lane | r16; r17; r06 | open |
| SLVT share | at most 25% of cells | 18.1% | r17, f37633d | met |
| utilization at the floorplan | 62% | 62.0% (25,139 um2 of synthesized cells, 30,123 um2 of macros) | r17, f37633d | met |
| outline | 1.4:1, east-west | die 363.64 x 259.74 um (94,452 um2), core 355.00 x 251.10 um (89,139 um2) | r16, 5bcbae1 | met |
| per-layer R and C against OpenRCX, M2 to M7 | within 5% | M7 capacitance -6.5% (0.1781 extracted, 0.1665 set up); the other layers within 2.3% | `check-rc`, r17, f37633d | open |
| global-route delay of the 200 worst paths | within 5% of extracted | mean -0.0%, -2.5% to +3.8%, none beyond 5% (each path timed from its own startpoint since ef3ac92) | `check-correlation`, r17, f37633d | met |
| stage margins, placement to detailed route | within 20 ps on average | +0.2, -4.7, -5.1, -2.3 ps | `check-margins`, r17, f37633d | met |
| clock skew and insertion | reported | `core_clk` 30.6 ps skew at SS, 370 to 401 ps, macro clock pins 371 to 395 ps; no untimed sink | `clock-skew`, r17, f37633d | reported |
| scan shift through every chain | all 16 chains | 16 pass | `scan-shift`, r17, f37633d | met |
| equivalence of the final netlist | proved | proved through the synthesized netlist in two proofs (107 s and 156 s) | `equiv`, CI rehearsal at b9fa53f, layout identical to f37633d's | met |
| testbench, coverage, mutants | pass, 90% lines and branches, bars | pass (11 runs, 44 s in r16), 28 of 30 and 18 of 20; survivor 91 proved equivalent by `make formal` | r16, 5bcbae1 | met |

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

It runs the model's tests, the four-state reset check, the project's own proof (`make formal`),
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
IR feed points against the final straps, the four-state reset check, the own proof, floorplan, technology and
routing checks, delay, R and C, and stage-margin correlation, the flow's gate, equivalence, a scan
shift simulation through every chain, clock insertion and skew at every sink, and the power and
hold-buffer report. It runs outside CI. At six parallel sign-off jobs the sign-off command alone
took 2 hours 12 minutes on this block (run r16); its own process holds about 14 GB, and two
parallel jobs took over four hours. `make ir-estimate` is the flow's own estimate of the drop at
the bumps (uniform power by cell area, the macros at their figures), for choosing a grid; it is
no sign-off figure.

Single steps: `make bench`, `make model-test`, `make cases`, `make xcheck`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`
(GDS), `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC), `make check-floorplan`,
`make check-tech`, `make check-route`, `make check-correlation`, `make check-rc`,
`make check-margins`, `make check-flow`, `make equiv`, `make scan-shift`, `make clock-skew`,
`make power-report`, `make ir-estimate`, `make formal`, `make early`. Each layout stage saves a DEF and is redone only when the
content of its inputs changes. `LANES=1` on the make command line builds one lane; the bench
takes it as `BUILD_ARGS=-GLANES=1 bash tb/run.sh`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs
off), Verilator, Python 3 with numpy and pytest, OpenROAD and its `sta` (pictures, per-layer
extraction, the flow's gate, clock skew), KLayout (GDS merge), SymbiYosys with Yosys and Yices
(the own proof) and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs
each step. `build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top |
| `tb/` | self-checking top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check, the own proof (`tests/formal`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | own checks (floorplan and scan, technology set-up, delay, R and C and margin correlation, the flow's gate, scan shift, clock skew, power report), the IR feed-point generator and the picture scaler |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points, pending items |
| `doc/` | specification, interface, unit signals, integration notes, review results |
| `runs/` | run table and records; `signoff run --record` (in `make signoff`) writes each whole run's figures to `runs/signoff.csv` |
| `tools/` | tool commands, synthesis script, equivalence jobs, log excerpts |
