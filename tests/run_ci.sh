#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail counts.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result
r12_placed=build/flow/results/asap7/rigaudon_lta/r12/3_place.odb
l4_placed=build/flow/results/asap7/rigaudon_lta_l4/base/3_place.odb
l4a0_placed=build/flow/results/asap7/rigaudon_lta_l4/a0/3_place.odb

steps=()

# Each step leaves its log and a result line in build/ci, so that steps in the
# background are counted with the others.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  "$@" > "$logs/$name.log" 2>&1 &
  if wait $!; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  fi
}

# A step that reads the result of an earlier one fails unrun when that one
# failed, since its database may then be left from an older run.
after() {
  local earlier=$1 name=$2
  if grep -q '^PASS' "$logs/$earlier.result" 2> /dev/null; then
    shift
    step "$@"
  else
    echo "not run: $earlier failed" > "$logs/$name.log"
    echo "FAIL $name (not run, $earlier failed)" | tee "$logs/$name.result"
  fi
}

# An interrupt does not reach the jobs that a script starts in the
# background, so on a stop every job is ended here with all its processes.
# Each step runs as such a job too, so that the stop is taken at once.
process_tree() {
  local child
  echo "$1"
  for child in $(ps -o pid= --ppid "$1"); do
    process_tree "$child"
  done
}
stop() {
  local processes
  processes=$(for job in $(jobs -p); do process_tree "$job"; done)
  kill $processes 2> /dev/null
  exit 130
}
trap stop INT TERM

# FLOWS THROUGH PLACEMENT
# The flows run in the background beside the steps below, release 1.2's on
# 6 threads and the derivative's and A0's on 4 each, as their make targets
# set. Each early sign-off takes its own flow's threads.
steps+=(r12_flow r12_signoff_early l4_flow l4_signoff_early l4a0_flow l4a0_signoff_early)
{
  step r12_flow make -j 1 r12-ci-flow
  after r12_flow r12_signoff_early signoff run signoff/rigaudon_lta_r12.toml --early "$r12_placed" \
    --out "$logs/r12_signoff_early" -j 6
} &
{
  step l4_flow make -j 1 l4-ci-flow
  after l4_flow l4_signoff_early signoff run signoff/rigaudon_lta_l4.toml --early "$l4_placed" \
    --out "$logs/l4_signoff_early" -j 4
} &
{
  step l4a0_flow make -j 1 l4a0-ci-flow
  after l4a0_flow l4a0_signoff_early signoff run signoff/rigaudon_lta_l4_a0.toml --early "$l4a0_placed" \
    --out "$logs/l4a0_signoff_early" -j 4
} &

# MODEL AND UNIT TESTS
steps+=(model lane_unit normalizer_unit csr_unit top_smoke lane_proof)
step model python3 -m pytest -q model
step lane_unit bash tests/lane/run.sh
step normalizer_unit bash tests/normalizer/run.sh
step csr_unit bash tests/csr/run.sh
step top_smoke bash tests/top_smoke/run.sh
step lane_proof sby -f -j 2 --prefix build/ci/formal_lane/lta_lane formal/lta_lane/lta_lane.sby

# SIGN-OFF ON THE SOURCES
# Two threads each, beside the flows' fourteen.
steps+=(r12_signoff_function l4_signoff_function r12_config l4_config l4a0_config l4a1_config)
step r12_signoff_function signoff run signoff/rigaudon_lta_r12.toml --only lock,design,bench,mutants,coverage \
  --out "$logs/r12_signoff_function" -j 2
step l4_signoff_function signoff run signoff/rigaudon_lta_l4.toml --only lock,design,bench,mutants,coverage \
  --out "$logs/l4_signoff_function" -j 2
step r12_config signoff validate signoff/rigaudon_lta_r12.toml
step l4_config signoff validate signoff/rigaudon_lta_l4.toml
step l4a0_config signoff validate signoff/rigaudon_lta_l4_a0.toml
step l4a1_config signoff validate signoff/rigaudon_lta_l4_a1.toml

# REVISION A1 ON THE SOURCES
# A1's design names the patched copies of the RTL, model and testbench
# under build/l4a1/source, so they are made first.
steps+=(l4a1_source l4a1_model l4a1_signoff_function)
step l4a1_source make l4a1-source
after l4a1_source l4a1_model python3 -m pytest -q -p no:cacheprovider build/l4a1/source/model
after l4a1_source l4a1_signoff_function signoff run signoff/rigaudon_lta_l4_a1.toml --only lock,design,bench \
  --out "$logs/l4a1_signoff_function" -j 2

wait

# SUMMARY
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if grep -q '^PASS' "$logs/$name.result" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
for name in "${failures[@]}"; do
  echo "FAIL $name, last lines of $logs/$name.log:"
  tail -n 20 "$logs/$name.log" 2> /dev/null
  echo
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
