#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/normalizer}
rtl=${NORMALIZER_RTL:-$root/rtl/lta_normalizer.sv}
mkdir -p "$build"
cd "$root"

# vectors up to date
python3 tests/normalizer/make_vectors.py --out "$build/normalizer_vectors.hex"
if ! cmp -s "$build/normalizer_vectors.hex" tests/cases/normalizer_vectors.hex; then
  echo "FAIL tests/cases/normalizer_vectors.hex differs from tests/normalizer/make_vectors.py output"
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module normalizer_tb \
  -Mdir "$build/obj" rtl/lta_pkg.sv "$rtl" rtl/lta_record_out.sv tests/normalizer/normalizer_tb.sv \
  > "$build/verilator.log" 2>&1

status=0
for seed in 1 2 3; do
  "$build/obj/Vnormalizer_tb" +seed=$seed > "$build/seed$seed.log" 2>&1 || true
  grep -v '^- ' "$build/seed$seed.log" | tail -n 12
  if grep -q 'BENCH FAIL' "$build/seed$seed.log" || [ "$(grep -v '^- ' "$build/seed$seed.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL seed $seed"
    status=1
  fi
done
exit $status
