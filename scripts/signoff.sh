#!/usr/bin/env bash
# Sign-off of the routed levels
#
# Usage: scripts/signoff.sh [STEP...]
# Runs the sign-off command on the lane and then on the top, and the project's own checks on the routed
# data, every step even after a failure, then prints one summary line and exits non-zero if any step
# failed. Named steps run alone, in the order below. The layouts must be built first (make signoff).
# SIGNOFF_LANE_FLAGS and SIGNOFF_TOP_FLAGS add options to each level's sign-off run, such as --release
# for the release bars or --record to renew runs/signoff.csv; SIGNOFF_CORES sets the cores of each run.
# SIGNOFF_RELEASE=1.2 signs off release 1.2 instead of 1.0: the ECO'd lane (signoff/hte_lane_eco.toml,
# build/hte_lane_eco) with the lane's flags, the ECO'd top (signoff/hte_eco.toml, build/hte_eco) with the
# top's flags, every own check on the ECOs' data and patched sources, and last the release-1.0-digest step,
# which compares release 1.0's layouts and lane views with runs/handoff_manifest.txt. The layouts must be
# built first (make eco-final).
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
release=${SIGNOFF_RELEASE:-1.0}

case $release in
  1.0) ;;
  1.2) echo "sign-off of release 1.2: the ECO'd lane of build/hte_lane_eco and the ECO'd top of build/hte_eco" ;;
  *)
    echo "unknown release $release, give SIGNOFF_RELEASE=1.0 or 1.2"
    exit 1
    ;;
esac

# Release 1.0
if [ "$release" = 1.0 ]; then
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
fi

# Release 1.2
if [ "$release" = 1.2 ]; then
  # sign off the ECO'd lane, then the ECO'd top, one whole run at a time
  step signoff-lane signoff run signoff/hte_lane_eco.toml --out build/signoff/hte_lane_eco "${cores[@]}" ${lane_flags[@]+"${lane_flags[@]}"}
  step signoff-top signoff run signoff/hte_eco.toml --out build/signoff/hte_eco "${cores[@]}" ${top_flags[@]+"${top_flags[@]}"}

  # time both levels flat, the ECO'd top with its lanes
  step flat-timing scripts/flat_timing/run_flat_timing.sh eco

  # clock groups and skew of the ECO'd top, on its sign-off parasitics
  step clock-groups env CHECK_DIR=build/own_checks/clock_groups_eco scripts/clock_groups/run_clock_groups.sh hte \
    build/hte_eco/7_final.def build/signoff/hte_eco/parasitics/SS.spef build/signoff/hte_eco/parasitics/FF.spef

  # power ratio with the patched testbench, then the IR drop at the virus power it leaves
  step power-ratio scripts/power_ratio/run_power_ratio.sh eco
  step ir-drop scripts/ir_drop/run_ir_drop.sh eco

  # SLVT share of both ECO'd levels
  step vt-share scripts/vt_share/run_vt_share.sh eco

  # scan shift through both ECO'd levels, each with its own chain report
  step scan-shift-lane env CHECK_DIR=build/checks/scan_shift_hte_lane_eco SHIFT_NETLIST=build/hte_lane_eco/7_final.v \
    SHIFT_CHAINS=build/hte_lane_eco/scan_chains.txt scripts/scan_shift/run_scan_shift.sh hte_lane
  step scan-shift-top env CHECK_DIR=build/checks/scan_shift_hte_eco SHIFT_NETLIST=build/hte_eco/7_final.v \
    SHIFT_CHAINS=build/hte_eco/scan_chains.txt SHIFT_LANE_NETLIST=build/hte_lane_eco/7_final.v \
    SHIFT_LANE_CHAINS=build/hte_lane_eco/scan_chains.txt scripts/scan_shift/run_scan_shift.sh hte

  # reset from unknown state, on the patched sources
  step xcheck env SOURCE_DIR=build/eco/src scripts/xcheck/run_xcheck.sh hte_lane hte

  # request and result ports of the ECO'd top on their lane pins
  step abutted-ports python3 scripts/abutted_ports/abutted_ports.py build/hte_eco/7_final.def \
    build/hte_lane_eco/views/hte_lane.lef build/hte_lane_eco/7_final.v

  # the strip's floorplan on the ECO'd top
  step floorplan-top scripts/check_strip/run_check_strip.sh eco

  # compare release 1.0 with its hand-off manifest
  # This step runs last, so that it also finds any change that the steps above made to release 1.0's files.
  step release-1.0-digest python3 scripts/handoff/compare_digests.py runs/handoff_manifest.txt \
    hte/hte.def=build/hte/6_final.def hte/hte.v=build/hte/6_final.v \
    hte_lane/hte_lane.def=build/hte_lane/6_final.def hte_lane/hte_lane.v=build/hte_lane/6_final.v \
    hte_lane/hte_lane.lef=build/hte_lane/views/hte_lane.lef hte_lane/hte_lane_ss.lib=build/hte_lane/views/hte_lane_ss.lib \
    hte_lane/hte_lane_tt.lib=build/hte_lane/views/hte_lane_tt.lib hte_lane/hte_lane_ff.lib=build/hte_lane/views/hte_lane_ff.lib
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "no step named ${chosen[*]}"
  exit 1
fi
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
