#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
rtl=${LANE_RTL:-$root/rtl/lta_lane.sv}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-assign unique --x-initial unique \
  --top-module lta_lane_tb -Mdir "$build/obj" rtl/lta_pkg.sv "$rtl" rtl/lta_bank_ram.sv \
  tb/models/fakeregfile_128x64.sv tests/lane/lta_lane_tb.sv > "$build/verilator.log" 2>&1

status=0
for seed in 1 2 3; do
  "$build/obj/Vlta_lane_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/seed$seed.log" 2>&1 || true
  grep -v '^- ' "$build/seed$seed.log" | tail -n 5
  if grep -q 'BENCH FAIL' "$build/seed$seed.log" || [ "$(grep -v '^- ' "$build/seed$seed.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL seed $seed"
    status=1
  fi
done
exit $status
