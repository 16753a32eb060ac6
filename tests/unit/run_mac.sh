#!/bin/bash
# Builds and runs the MAC testbench against the reference model.
set -euo pipefail

cd "$(dirname "$0")/../.."
lanes=${LANES:-2}
out=${UNIT_OUT:-build/unit_fft}/mac_lanes$lanes
mkdir -p "$out"

python3 tests/unit/gen_mac.py --out "$out"
verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_pbs_mac -GLANES="$lanes" -Mdir "$out/obj" \
  tests/unit/tb_pbs_mac.sv rtl/pbs_mac.sv rtl/pbs_mac_product.sv rtl/pbs_fft_rows.sv rtl/pbs_fft_csa.sv rtl/pbs_fft_digits.sv \
  rtl/pbs_rf_2p.sv rtl/pbs_clock_gate.sv \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
  tb/models/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/Vtb_pbs_mac" +vectors="$out" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
