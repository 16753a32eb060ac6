#!/bin/bash
# Builds and runs the transform testbench against the reference model, with the specified
# tables and with random ones.
set -euo pipefail

cd "$(dirname "$0")/../.."
lanes=${LANES:-2}
out=${UNIT_OUT:-build/unit_fft}/fft_lanes$lanes
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_pbs_fft -GLANES="$lanes" -Mdir "$out/obj" \
  tests/unit/tb_pbs_fft.sv rtl/pbs_fft.sv rtl/pbs_fft_*.sv \
  rtl/pbs_sram_1p.sv rtl/pbs_rf_2p.sv rtl/pbs_clock_gate.sv \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
  tb/models/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for tables in specified random; do
  flag=""
  if [ "$tables" = random ]; then
    flag="--random-tables"
  fi
  python3 tests/unit/gen_fft.py --out "$out/$tables" --lanes "$lanes" $flag
  "$out/obj/Vtb_pbs_fft" +vectors="$out/$tables" | tee "$out/$tables.log"
  grep -q "^PASS" "$out/$tables.log" || status=1
done
exit $status
