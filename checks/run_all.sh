#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

VARIANT=${FLOW_VARIANT:-base}
BASE_RESULTS=build/flow/results/asap7/rigaudon_lta/base
RESULTS=build/flow/results/asap7/rigaudon_lta/$VARIANT
WORK=build/checks
SYNTH_RESULTS=$RESULTS
UTILIZATION_ARGS=()
RC_ARGS=()
MARGIN_ARGS=()

# ECO LAYOUT
# The ECO changes no logic and has only a final layout, so the synthesized
# netlist and the stage databases come from the base run. Its checks work in
# a folder of their own to keep the base run's results.
if [ "$VARIANT" = eco ]; then
  SYNTH_RESULTS=$BASE_RESULTS
  WORK=build/checks/eco
  UTILIZATION_ARGS=(--synth "$BASE_RESULTS/1_synth.odb")
  RC_ARGS=(--odb "$RESULTS/6_final.odb" --work "$WORK/rc_correlation")
  MARGIN_ARGS=(--results "$BASE_RESULTS" --signoff-results "$RESULTS" --work "$WORK/stage_margins")
  echo "eco: final layout $RESULTS/6_final.odb, synthesized netlist and stages from $BASE_RESULTS"
fi

# RELEASE 1.2
# Release 1.2 has its own flow stages, margin file and platform folder.
if [ "$VARIANT" = r12 ]; then
  WORK=build/checks/r12
  RC_ARGS=(--odb "$RESULTS/6_final.odb" --layer-rc build/platform_r12/asap7/setRC.tcl --work "$WORK/rc_correlation")
  MARGIN_ARGS=(--results "$RESULTS" --margins flow/r12/stage_margins.toml --layer-rc build/platform_r12/asap7/setRC.tcl
    --work "$WORK/stage_margins")
fi
mkdir -p "$WORK"

SYNTH_NETLIST=$SYNTH_RESULTS/1_2_yosys.v
if [ ! -f "$SYNTH_NETLIST" ] && [ -f "$SYNTH_RESULTS/1_synth.v" ]; then
  SYNTH_NETLIST=$SYNTH_RESULTS/1_synth.v
fi
PLACED_NETLIST=$WORK/scan_flush/placed.v

if [ "$VARIANT" = eco ]; then
  LATEST_ODB=$RESULTS/6_final.odb
else
  LATEST_ODB=$RESULTS/3_place.odb
  for stage in 6_final 5_route 4_cts; do
    if [ -f "$RESULTS/$stage.odb" ]; then
      LATEST_ODB=$RESULTS/$stage.odb
      break
    fi
  done
fi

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
check startup_rtl python3 checks/startup_sim/run.py --synth-netlist "$SYNTH_NETLIST" --work "$WORK/startup_sim"
check startup_synth python3 checks/startup_sim/run.py --netlist "$SYNTH_NETLIST" --work "$WORK/startup_sim"
check scan_flush python3 checks/scan_flush/run.py --odb "$LATEST_ODB" --work "$WORK/scan_flush"
check startup_placed python3 checks/startup_sim/run.py --netlist "$PLACED_NETLIST" --work "$WORK/startup_sim"
check vt_mix python3 checks/vt_mix.py "$LATEST_ODB" --work "$WORK/vt_mix"
check clock_tree python3 checks/clock_tree.py "$LATEST_ODB" --work "$WORK/clock_tree"
check utilization python3 checks/utilization.py "$LATEST_ODB" "${UTILIZATION_ARGS[@]}"
check rc_correlation python3 checks/rc_correlation.py "${RC_ARGS[@]}"
check stage_margins python3 checks/stage_margins.py "${MARGIN_ARGS[@]}"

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
