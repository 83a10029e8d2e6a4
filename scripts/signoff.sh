#!/usr/bin/env bash
# Sign-off of the routed levels
#
# Usage: scripts/signoff.sh [STEP...]
# Runs the sign-off command on the lane and then on the top, and the project's own checks on the routed
# data, every step even after a failure, then prints one summary line and exits non-zero if any step
# failed. Named steps run alone, in the order below. The layouts must be built first (make signoff).
# SIGNOFF_LANE_FLAGS and SIGNOFF_TOP_FLAGS add options to each level's sign-off run, such as --release
# for the release bars or --record to renew runs/signoff.csv; SIGNOFF_CORES sets the cores of each run.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
chosen=("$@")

# run one step and count it
step() {
  local name=$1
  shift
  if [ ${#chosen[@]} -gt 0 ] && [[ " ${chosen[*]} " != *" $name "* ]]; then
    return
  fi
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

lane_flags=(${SIGNOFF_LANE_FLAGS:-})
top_flags=(${SIGNOFF_TOP_FLAGS:-})
cores=(-j "${SIGNOFF_CORES:-14}")

# sign off the lane, then the top, one whole run at a time
step signoff-lane signoff run signoff/hte_lane.toml --out build/signoff/hte_lane "${cores[@]}" ${lane_flags[@]+"${lane_flags[@]}"}
step signoff-top signoff run signoff/hte.toml --out build/signoff/hte "${cores[@]}" ${top_flags[@]+"${top_flags[@]}"}

# time both levels flat on the sign-off's netlists and parasitics
step flat-timing scripts/flat_timing/run_flat_timing.sh final

# clock groups and skew of the routed top, on the top's sign-off parasitics
step clock-groups env CHECK_DIR=build/own_checks/clock_groups_final scripts/clock_groups/run_clock_groups.sh hte \
  build/hte/6_final.def build/signoff/hte/parasitics/SS.spef build/signoff/hte/parasitics/FF.spef

# power ratio, then the IR drop at the virus power it leaves
step power-ratio scripts/power_ratio/run_power_ratio.sh final
step ir-drop scripts/ir_drop/run_ir_drop.sh final

# SLVT share of the routed netlists
step vt-share scripts/vt_share/run_vt_share.sh final

# scan shift through the routed netlists
step scan-shift-lane env SHIFT_NETLIST=build/hte_lane/6_final.v scripts/scan_shift/run_scan_shift.sh hte_lane
step scan-shift-top env SHIFT_NETLIST=build/hte/6_final.v SHIFT_LANE_NETLIST=build/hte_lane/6_final.v \
  scripts/scan_shift/run_scan_shift.sh hte

# reset from unknown state
step xcheck scripts/xcheck/run_xcheck.sh hte_lane hte

# request and result ports on their lane pins, buffered inside the lane
step abutted-ports python3 scripts/abutted_ports/abutted_ports.py build/hte/6_final.def \
  build/hte_lane/views/hte_lane.lef build/hte_lane/6_final.v

# the strip's floorplan on the routed top
step floorplan-top scripts/check_strip/run_check_strip.sh final

if [ $((passed + failed)) -eq 0 ]; then
  echo "no step named ${chosen[*]}"
  exit 1
fi
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
