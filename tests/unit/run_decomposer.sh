#!/bin/bash
# Builds and runs the decomposer testbench; RUNS limits the number of mask values.
set -euo pipefail

cd "$(dirname "$0")/../.."
lanes=${LANES:-2}
out=${UNIT_OUT:-build/unit_store}/decomposer_lanes$lanes
runs=${RUNS:-2048}
mkdir -p "$out"

python3 tests/unit/gen_decomposer.py --out "$out" --runs "$runs"
verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_pbs_decomposer -GLANES="$lanes" -Mdir "$out/obj" \
  tests/unit/tb_pbs_decomposer.sv rtl/pbs_decomposer.sv rtl/pbs_acc_store.sv \
  rtl/pbs_sram_1p.sv rtl/pbs_clock_gate.sv \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v \
  tb/models/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/Vtb_pbs_decomposer" +vectors="$out" +runs="$runs" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
