# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library that the other blocks of the die will use. The die carries 32 copies.

![pbs_core after routing and fill](doc/images/pbs_core_routed.png)

*pbs_core after routing and fill, run r05 (`runs/r05_clean_build.rst`), commit fe9a434: two rows
of accumulator banks at the west ends of the north and south edges, the key banks along the north
edge, the FFT-domain accumulators at the east, the delay lines in the middle, the digit buffers
and tables on the south edge. Every macro stands upright with its pins facing a shared channel.*

## Status

The design is **not signed off**. The RTL is complete at full size and passes its self-checking
testbench bit for bit against the reference model at the required throughput, with 99.6% line and
98.5% branch coverage and the mutant bars met. The layout is routed at full size with no router
violation. The sign-off command's slack check passed in both modes at SS, TT and FF on the first
routed layout (r03); the clean build of the landed netlist (r05) ends 3.1 ps short of setup in the
flow's own timing, on an east-port input path whose RTL fix is known.
The other layout, deck, power and equivalence checks have not been run: a whole sign-off run of
220,000 cells is expected to exceed this machine's 48 GB (one of 150,000 cells did), so the cell
count is the main open item.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, fe9a434 | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, fe9a434 | met |
| setup at SS, 5% OCV, 22 ps uncertainty | 740.7 ps | +7.6 ps WNS in sign-off on the r03 layout; -3.1 ps in the flow's own timing of the clean build r05 | r03, 56b84a1; r05, fe9a434 | open |
| hold at SS and FF, 8 ps uncertainty | no violation | +7.4 ps WNS in sign-off (r03); +11.0 ps at FF in the flow (r05) | r03, 56b84a1; r05, fe9a434 | met |
| router violations | none | 0 | r03, r05 | met |
| cells | about 85,000 (170,000 planned in the limits) | 190,995 synthesized, 220,472 routed | r05, fe9a434 | open |
| SLVT share | at most 25% of cells | 19.7% | r05, fe9a434 | met |
| utilization at the floorplan | 62% | 61.98% | r05, fe9a434 | met |
| outline | 1.4:1, east-west | die 362.880 x 259.200 um, core 354.240 x 250.560 um | r05, fe9a434 | met |
| global-route delay of the 200 worst paths | within 5% of extracted | +3.9% on average, 19 paths beyond 5% | flow `check-correlation`, 5d9008b | open |
| per-layer R and C against OpenRCX, stage margins | within 5%, within 20 ps | not run | | open |
| static IR drop | at most 3% per rail | not run | | open |
| testbench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.6% lines and 98.5% branches, 26 of 30 and 16 of 20 | r04, fe9a434 | met |

`signoff run signoff/pbs_core.toml --only lock,design,bench,coverage,mutants` passes, and so does
`--only slack` on the routed layout. `signoff/pending` lists every other open check with its
reason. `pbs_core` is the only level, so its own timing is the flat timing of the block; no
timing across levels exists to be run.

Known limitations of the arithmetic, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt, and the 32-bit FFT-domain accumulators limit the datapath itself to about 2^-10 rms.
`LANES` = 1 is not built. Eight surviving mutants are listed in r04 and still want better tests.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow at full size from synthesis
through detailed routing to the final layout, the floorplan, scan, technology and routing checks,
`signoff run --early` on the placed layout, and last the flow's gate and the equivalence check.
`make check-flow` fails on an unconstrained endpoint, a constraint that matches nothing, a macro
that is not fixed in a legal orientation inside the core, an unconnected supply pin, an unrouted
net, and on router violations or negative slack in either mode at either corner unless
`signoff/pending` lists them. `make equiv` proves the final netlist (scan chains, clock tree and
hold buffers included) equal to the RTL from reset, with the scan controls held low.

Single steps: `make bench`, `make model-test`, `make cases`, `make xcheck`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`
(GDS), `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC), `make check-floorplan`,
`make check-tech`, `make check-route`, `make check-correlation`, `make check-flow`, `make equiv`,
`make early`. Each layout stage saves a DEF and is redone only when the content of its inputs
changes.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs
off), Verilator, Python 3 with numpy and pytest, OpenROAD (pictures) and the team's synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool
runs each step. `build/` is the output folder; link it to a cache folder if you like.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pbs_core` is the top |
| `tb/` | self-checking top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, its case generator and bootstrap check |
| `tests/` | model tests, generated cases, unit benches, the four-state reset check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library (`flow/lib`) and the block's own files (`flow/pbs_core`) |
| `scripts/` | own checks of the floorplan, scan chains, technology set-up and delay correlation, the flow's gate on the final layout, and the picture scaler |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, unit signals, review results |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, log excerpts |
