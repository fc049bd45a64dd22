#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail counts.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/ci
mkdir -p "$logs"
placed=build/flow/results/asap7/rigaudon_lta/r12/3_place.odb

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log"
  fi
}

# RELEASE 1.1 INPUTS
# Release 1.2 is built beside release 1.1, whose inputs must stay as released.
step base_inputs python3 tests/base_inputs.py

# MODEL AND UNIT TESTS
step model python3 -m pytest -q model
step lane_unit bash tests/lane/run.sh
step normalizer_unit bash tests/normalizer/run.sh
step csr_unit bash tests/csr/run.sh
step top_smoke bash tests/top_smoke/run.sh
step lane_proof sby -f -j 2 --prefix build/ci/formal_lane/lta_lane formal/lta_lane/lta_lane.sby

# SIGN-OFF ON THE SOURCES
step signoff_function signoff run signoff/rigaudon_lta_r12.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_function -j 8
step eco_config signoff validate signoff/rigaudon_lta_eco.toml
step r12_config signoff validate signoff/rigaudon_lta_r12.toml

# FLOW THROUGH PLACEMENT
step flow make r12-ci-flow
step signoff_early signoff run signoff/rigaudon_lta_r12.toml --early "$placed" --out build/ci/signoff_early -j 8

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
