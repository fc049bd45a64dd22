#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/csr}
: "${FLOW_HOME:?FLOW_HOME must point at the flow installation}"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit_cells" || { echo "TEST FAIL (missing $kit_cells)"; exit 1; }

mkdir -p "$build"
rm -f "$build/csr_tb.log"

verilator --binary --timing -j 4 --Mdir "$build/obj" --top-module csr_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "$rtl/lta_pkg.sv" "$rtl/lta_reset_sync.sv" "$rtl/lta_clock_gate.sv" "$rtl/lta_clock_divider.sv" \
  "$rtl/lta_counters.sv" "$rtl/lta_csr.sv" \
  "$root/tests/csr/ICGx2_ASAP7_75t_L.sv" "$kit_cells" "$root/tests/csr/csr_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "TEST FAIL (build)"; exit 1; }

"$build/obj/Vcsr_tb" +verilator+seed+7 +verilator+rand+reset+2 > "$build/csr_tb.log" 2>&1 || true
cat "$build/csr_tb.log"
test "$(grep -v '^- ' "$build/csr_tb.log" | tail -n 1)" = "TEST PASS"
