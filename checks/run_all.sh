#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: checks/run_all.sh [--preset r12|eco] [--top NAME] [--design JSON] [--config MK] [--results DIR]
                         [--layout-results DIR] [--layout STAGE] [--platform DIR] [--margins TOML] [--spares N]
                         [--work DIR] [--vt "VT ..."]

  --top             top module of the product
  --design          its design JSON (RTL files, lane count)
  --config          its flow configuration (default: the one that the design JSON names)
  --results         its flow results: synthesis and the stage databases
  --layout-results  folder of the layout under test (default: --results)
  --layout          database of the layout checks in --layout-results (default: 6_final); the RC
                    correlation and the stage margins always read 6_final
  --platform        its platform folder
  --margins         its stage margin record
  --spares          spare gates and flops that every database of the run holds (default: 0)
  --work            folder for the checks' own files
  --vt              thresholds that the layout's cells use, as the flow's ASAP7_USE_VT, where they
                    are more than the configuration names (the five-lane block's final database holds
                    RVT cells: "LVT SLVT RVT"); the checks then load each threshold's libraries

A preset gives every setting of a released product, and options given with it replace its values.
With no option at all, FLOW_VARIANT=r12 or FLOW_VARIANT=eco in the environment picks that preset.
EOF
}

# OPTIONS
declare -A given=()
preset=
[ $# -gt 0 ] || preset=${FLOW_VARIANT:-}
while [ $# -gt 0 ]; do
  case $1 in
    -h | --help) usage; exit 0 ;;
    --preset | --top | --design | --config | --results | --layout-results | --layout | --platform | --margins | \
      --spares | --work | --vt)
      [ $# -ge 2 ] || { usage >&2; exit 2; } ;;
    *) echo "run_all: unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
  if [ "$1" = --preset ]; then
    preset=$2
  else
    given[${1#--}]=$2
  fi
  shift 2
done

# PRESETS
# Release 1.2 is built by its own flow configuration. The ECO of release
# 1.1 changes no logic and has only a final layout, so its synthesis and
# stage databases are those of release 1.0 that it started from.
declare -A setting=()
case $preset in
  "") ;;
  r12)
    setting=([top]=rigaudon_lta [design]=design.json [config]=flow/r12/config.mk
      [results]=build/flow/results/asap7/rigaudon_lta/r12 [platform]=build/platform_r12/asap7
      [margins]=flow/r12/stage_margins.toml [work]=build/checks/r12) ;;
  eco)
    setting=([top]=rigaudon_lta [design]=design.json [config]=flow/config.mk
      [results]=build/flow/results/asap7/rigaudon_lta/base
      [layout-results]=build/flow/results/asap7/rigaudon_lta/eco [platform]=build/platform/asap7
      [margins]=flow/rc/stage_margins.toml [work]=build/checks/eco) ;;
  *) echo "run_all: no preset $preset (presets: r12, eco)" >&2; exit 2 ;;
esac
for name in "${!given[@]}"; do
  setting[$name]=${given[$name]}
done

missing=()
for name in top design results platform margins work; do
  [ -n "${setting[$name]:-}" ] || missing+=("--$name")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "run_all: no ${missing[*]} given, and no product is assumed" >&2
  usage >&2
  exit 2
fi

TOP=${setting[top]}
DESIGN=${setting[design]}
RESULTS=${setting[results]}
LAYOUT_RESULTS=${setting[layout-results]:-$RESULTS}
LAYOUT=$LAYOUT_RESULTS/${setting[layout]:-6_final}.odb
FINAL=$LAYOUT_RESULTS/6_final.odb
PLATFORM=${setting[platform]}
# Read by checks/product.py wherever a check asks the flow for its libraries
export PRODUCT_VT=${setting[vt]:-}
MARGINS=${setting[margins]}
WORK=${setting[work]}
SPARES=${setting[spares]:-0}
if ! [[ $SPARES =~ ^[0-9]+$ ]]; then
  echo "run_all: --spares takes a count, not $SPARES" >&2
  exit 2
fi

# PRODUCT
# The design JSON must name the same top, and gives the flow configuration
# when none is set.
if ! design_info=$(python3 checks/product.py --top "$TOP" --design "$DESIGN"); then
  echo "$design_info"
  exit 1
fi
LANES=$(sed -n 's/^lanes //p' <<<"$design_info")
CONFIG=${setting[config]:-$(sed -n 's/^config //p' <<<"$design_info")}
if [ -z "$CONFIG" ] || [ "$CONFIG" = - ]; then
  echo "run_all: $DESIGN names no flow configuration; give --config" >&2
  exit 2
fi

SYNTH_NETLIST=$RESULTS/1_2_yosys.v
if [ ! -f "$SYNTH_NETLIST" ] && [ -f "$RESULTS/1_synth.v" ]; then
  SYNTH_NETLIST=$RESULTS/1_synth.v
fi

# The placed netlist is written by the scan flush, so an old one is removed
# first to keep the placed start-up run off a previous layout.
mkdir -p "$WORK"
PLACED_NETLIST=$WORK/scan_flush/placed.v
rm -f "$PLACED_NETLIST"

echo "product: top $TOP, design $DESIGN (lanes ${LANES/#-/from the netlists}), flow configuration $CONFIG"
echo "  synthesis and stages $RESULTS"
echo "  layout $LAYOUT, routed layout $FINAL"
echo "  platform $PLATFORM, margins $MARGINS, work $WORK"
echo "  spare gates and flops $SPARES"
echo "  thresholds ${PRODUCT_VT:-as the configuration}"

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
PRODUCT=(--top "$TOP")
check startup_rtl python3 checks/startup_sim/run.py "${PRODUCT[@]}" --design "$DESIGN" \
  --synth-netlist "$SYNTH_NETLIST" --work "$WORK/startup_sim"
check startup_synth python3 checks/startup_sim/run.py "${PRODUCT[@]}" --design "$DESIGN" --netlist "$SYNTH_NETLIST" \
  --work "$WORK/startup_sim"
check scan_flush python3 checks/scan_flush/run.py "${PRODUCT[@]}" --design "$DESIGN" --odb "$LAYOUT" \
  --work "$WORK/scan_flush"
check startup_placed python3 checks/startup_sim/run.py "${PRODUCT[@]}" --design "$DESIGN" --netlist "$PLACED_NETLIST" \
  --work "$WORK/startup_sim"
check vt_mix python3 checks/vt_mix.py "$LAYOUT" "${PRODUCT[@]}" --work "$WORK/vt_mix"
check clock_tree python3 checks/clock_tree.py "$LAYOUT" "${PRODUCT[@]}" --config "$CONFIG" --platform "$PLATFORM" \
  --work "$WORK/clock_tree"
check utilization python3 checks/utilization.py "$LAYOUT" "${PRODUCT[@]}" --synth "$RESULTS/1_synth.odb"
check rc_correlation python3 checks/rc_correlation.py --odb "$FINAL" "${PRODUCT[@]}" --config "$CONFIG" \
  --platform "$PLATFORM" --work "$WORK/rc_correlation"
check stage_margins python3 checks/stage_margins.py "${PRODUCT[@]}" --results "$RESULTS" \
  --signoff-results "$LAYOUT_RESULTS" --margins "$MARGINS" --config "$CONFIG" --platform "$PLATFORM" \
  --spares "$SPARES" --work "$WORK/stage_margins"

# SUMMARY
failed=0
echo
printf '%-16s %-6s %s\n' check result figure
for index in "${!names[@]}"; do
  printf '%-16s %-6s %s\n' "${names[$index]}" "${results[$index]}" "${figures[$index]:-no summary line}"
  [ "${results[$index]}" = PASS ] || failed=$((failed + 1))
done
echo "checks: $((${#names[@]} - failed)) of ${#names[@]} passed ($TOP, layout $LAYOUT)"
[ "$failed" -eq 0 ]
