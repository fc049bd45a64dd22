#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/rigaudon_lta/${FLOW_VARIANT:-base}
WORK=build/checks
mkdir -p "$WORK"

SYNTH_NETLIST=$RESULTS/1_2_yosys.v
if [ ! -f "$SYNTH_NETLIST" ] && [ -f "$RESULTS/1_synth.v" ]; then
  SYNTH_NETLIST=$RESULTS/1_synth.v
fi
PLACED_NETLIST=$WORK/scan_flush/placed.v

LATEST_ODB=$RESULTS/3_place.odb
for stage in 6_final 5_route 4_cts; do
  if [ -f "$RESULTS/$stage.odb" ]; then
    LATEST_ODB=$RESULTS/$stage.odb
    break
  fi
done

names=()
results=()
figures=()

# One check: name, then its command. The last line that the check prints
# starting with its own tag is its summary.
check() {
  local name=$1
  shift
  local log=$WORK/run_all.$name.log
  echo "== $name"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local summary
  summary=$(grep -E '^(startup_sim|scan_flush|vt_mix|clock_tree|utilization|rc_correlation|stage_margins): (PASS|FAIL)' "$log" | tail -1)
  names+=("$name")
  if [ "$status" -eq 0 ] && [[ $summary == *": PASS"* ]]; then
    results+=("PASS")
  else
    results+=("FAIL")
  fi
  summary=${summary#*: }
  figures+=("${summary#* }")
}

# CHECKS
check startup_rtl python3 checks/startup_sim/run.py --synth-netlist "$SYNTH_NETLIST"
check startup_synth python3 checks/startup_sim/run.py --netlist "$SYNTH_NETLIST"
check scan_flush python3 checks/scan_flush/run.py --odb "$LATEST_ODB"
check startup_placed python3 checks/startup_sim/run.py --netlist "$PLACED_NETLIST"
check vt_mix python3 checks/vt_mix.py "$LATEST_ODB"
check clock_tree python3 checks/clock_tree.py "$LATEST_ODB"
check utilization python3 checks/utilization.py "$LATEST_ODB"
check rc_correlation python3 checks/rc_correlation.py
check stage_margins python3 checks/stage_margins.py

# SUMMARY
failed=0
echo
printf '%-16s %-6s %s\n' check result figure
for index in "${!names[@]}"; do
  printf '%-16s %-6s %s\n' "${names[$index]}" "${results[$index]}" "${figures[$index]:-no summary line}"
  [ "${results[$index]}" = PASS ] || failed=$((failed + 1))
done
echo "checks: $((${#names[@]} - failed)) of ${#names[@]} passed"
[ "$failed" -eq 0 ]
