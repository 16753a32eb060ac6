# toliara-pbs

toliara-pbs is the blind rotation core of a TFHE bootstrapping accelerator: N = 1024, k = 1, a
32-bit torus, 630 external products per ciphertext with an approximate two-digit gadget, four
ciphertexts in flight, one two-lane 512-point fixed-point transform and 40 SRAM macros. It is
implemented flat on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C), and its flow is the team's Tcl
flow library that the other blocks of the die will use. The die carries 32 copies.

![pbs_core after detailed placement](doc/images/pbs_core_placed.png)

*pbs_core after detailed placement, run r02 (`runs/r02_first_placement.rst`), commit c70d730: the
accumulator banks at the west edge, the key banks along the north edge, the FFT-domain
accumulators at the east, the delay lines in the middle, the tables and digit buffers at the
south.*

## Status

The design is **not signed off**. The RTL is complete at full size and passes its self-checking
testbench bit for bit against the reference model, at the required throughput. The layout has
reached detailed placement; clock tree, routing and the whole sign-off run are open.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cycles per external product | 1,536 | 1,536 | bench `workload`, 676f7b8 | met |
| step latency | under 4,000 cycles | 3,372 | bench `workload`, 676f7b8 | met |
| cells | about 85,000 (planned 170,000 in the limits) | 224,731 synthesized | r01, c27f0b4 | open: multipliers being rebuilt |
| clock at SS with OCV and uncertainty | 740.7 ps | WNS -79.5 ps placed, before repair | r02, c70d730 | open |
| SLVT share | at most 25% of cells | 7.6% placed | r02, c70d730 | met at placement |
| utilization at the floorplan | 62% | 62.0% | r02, c70d730 | met |
| outline | 1.4:1, east-west | 371.952 x 265.680 um | r02, c70d730 | met |
| static IR drop | at most 3% per rail | not run | | open |
| RC and stage-margin correlation | within 5% and 20 ps | not run | | open |
| setup and hold, SS and FF, both modes | no violation | not run (no clock tree yet) | | open |

`signoff run signoff/pbs_core.toml --only lock,design,bench` passes. Mutants, coverage and every
layout, timing and deck check are open; `signoff/pending` lists each miss.

Known limitations of the arithmetic, from the specification's error bound: the required 16-bit
key alone gives an error of 0.22 of the torus (rms) per product, so a bootstrapped sample does
not decrypt, and the 32-bit FFT-domain accumulators limit the datapath itself to about 2^-10 rms.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the four-state reset check, `signoff run --only lock,design,bench`,
the flow from synthesis through placement at full size, the floorplan and technology checks and
`signoff run --early` on the placed layout. Single steps: `make bench`, `make model-test`,
`make cases`, `make xcheck`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`,
`make check-tech`, `make early`.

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
| `scripts/` | own checks of the floorplan and technology set-up |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, unit signals, review results |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, log excerpts |
