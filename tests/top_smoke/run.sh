#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}         # another copy of rtl/ can be tried here
BUILD=${BUILD:-$ROOT/build/top/smoke}

mkdir -p "$BUILD"
verilator --binary --timing -j 4 --top-module top_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD" -o top_smoke \
  "$RTL_DIR/lta_pkg.sv" $(ls "$RTL_DIR"/*.sv | grep -v '/lta_pkg.sv$') \
  "$ROOT/tb/models/fakeregfile_128x64.sv" \
  "$ROOT/tests/top_smoke/ICGx2_ASAP7_75t_L.sv" \
  "$ROOT/tests/top_smoke/top_smoke_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/top_smoke" | tee "$BUILD/run.log"
grep -q '^SMOKE PASS$' "$BUILD/run.log" && ! grep -q 'SMOKE ERROR\|SMOKE FAIL' "$BUILD/run.log"
