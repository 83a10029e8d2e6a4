#!/usr/bin/env bash
# Flat timing of the top with its lanes
#
# Usage: scripts/flat_timing/run_flat_timing.sh [place|final|eco]
# The placed stage times both levels' placed netlists with placement estimates and ideal clocks, the final
# stage the final netlists and extracted parasitics that both levels' whole sign-off runs leave, with
# propagated clocks. The eco stage is the final stage of release 1.2, with the ECO'd levels' sign-off runs
# (build/signoff/hte_lane_eco, build/signoff/hte_eco) in place of theirs, and its results go to
# build/own_checks/flat_timing_eco. By
# default the final stage is taken once both routed netlists exist. FLAT_SDC_FUNC and FLAT_SDC_SHIFT replace
# a mode's constraints, FLAT_TOP_RUN and FLAT_LANE_RUN the sign-off runs' folders, and CHECK_DIR the build
# folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.v ] && [ -r build/hte_lane/6_final.v ]; then stage=final; else stage=place; fi
fi
work=${CHECK_DIR:-build/own_checks/flat_timing$([ "$stage" = eco ] && echo _eco)}

fail() {
  echo "$1"
  echo "FLAT TIMING FAIL $stage"
  exit 1
}

need() {
  for input in "$@"; do
    [ -r "$input" ] || fail "cannot read $input"
  done
}

mkdir -p "$work/reports" || fail "cannot make $work"
rm -f "$work"/reports/*.txt

# Find the netlists and parasitics
case $stage in
  place)
    export FLAT_TOP_NETLIST=build/hte/5_place.v FLAT_LANE_NETLIST=build/hte_lane/5_place.v FLAT_CLOCKS=ideal
    views=build/hte_lane/views
    need build/hte/5_place.odb build/hte_lane/5_place.odb "$FLAT_TOP_NETLIST" "$FLAT_LANE_NETLIST" \
      "$views/hte_lane.lef" "$views/hte_lane_ss.lib" "$views/hte_lane_ff.lib"
    [ build/hte_lane/5_place.odb -nt "$views/hte_lane_ss.lib" ] &&
      echo "note: the lane was placed again after its views were written, so the top was placed against an older lane"
    for level in hte_lane hte; do
      echo "estimating the parasitics of $level from build/$level/5_place.odb"
      FLAT_CORNERS="ss ff" FLAT_LEVEL=$level FLAT_DATABASE=build/$level/5_place.odb FLAT_SPEF=$work/$level.spef \
        FLAT_LANE_LEF=$views/hte_lane.lef FLAT_LANE_LIB_SS=$views/hte_lane_ss.lib FLAT_LANE_LIB_FF=$views/hte_lane_ff.lib \
        timeout 600 tools/layout.sh scripts/flat_timing/estimate_parasitics.tcl "$work/parasitics_$level.log" ||
        fail "the estimate of $level failed (log $work/parasitics_$level.log)"
    done
    export FLAT_TOP_SPEF_SS=$work/hte_ss.spef FLAT_TOP_SPEF_FF=$work/hte_ff.spef
    export FLAT_LANE_SPEF_SS=$work/hte_lane_ss.spef FLAT_LANE_SPEF_FF=$work/hte_lane_ff.spef
    ;;
  final|eco)
    # Take the netlist that the sign-off run wrote beside its parasitics, so that both come from one layout.
    top_run=${FLAT_TOP_RUN:-build/signoff/$([ "$stage" = eco ] && echo hte_eco || echo hte)}
    lane_run=${FLAT_LANE_RUN:-build/signoff/$([ "$stage" = eco ] && echo hte_lane_eco || echo hte_lane)}
    export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_run/layout/final.v} FLAT_LANE_NETLIST=${FLAT_LANE_NETLIST:-$lane_run/layout/final.v}
    export FLAT_CLOCKS=propagated
    top_parasitics=${FLAT_TOP_PARASITICS:-$top_run/parasitics}
    lane_parasitics=${FLAT_LANE_PARASITICS:-$lane_run/parasitics}
    export FLAT_TOP_SPEF_SS=$top_parasitics/SS.spef FLAT_TOP_SPEF_FF=$top_parasitics/FF.spef
    export FLAT_LANE_SPEF_SS=$lane_parasitics/SS.spef FLAT_LANE_SPEF_FF=$lane_parasitics/FF.spef
    ;;
  *) fail "unknown stage $stage" ;;
esac
need "$FLAT_TOP_NETLIST" "$FLAT_LANE_NETLIST" "$FLAT_TOP_SPEF_SS" "$FLAT_TOP_SPEF_FF" "$FLAT_LANE_SPEF_SS" "$FLAT_LANE_SPEF_FF"
echo "flat timing, $stage: top $FLAT_TOP_NETLIST, lanes $FLAT_LANE_NETLIST, $FLAT_CLOCKS clocks"

# Time each mode
failed=0
for mode in func shift; do
  variable=FLAT_SDC_${mode^^}
  sdc=${!variable:-constraints/hte_$mode.sdc}
  need "$sdc"
  log=$work/$mode.log
  echo "timing mode $mode with $sdc (log $log)"
  start=$(date +%s)
  FLAT_MODE=$mode FLAT_SDC=$sdc FLAT_REPORTS=$work/reports timeout 900 tools/layout.sh scripts/flat_timing/flat_timing.tcl "$log"
  status=$?
  grep '^flat: ' "$log" | sed 's/^flat: /  /'
  if grep -q -E 'STA-1650|STA-3366' "$log"; then
    grep -m 3 -E 'STA-1650|STA-3366' "$log" | sed 's/^/  /'
    fail "the parasitics do not match the netlists"
  fi
  echo "  $(( $(date +%s) - start )) s, exit $status"
  case $status in
    0) ;;
    2) failed=1 ;;
    *) grep -m 5 -E '^(Error|\[ERROR)' "$log" | sed 's/^/  /'; fail "the timing session of mode $mode did not finish" ;;
  esac
done

summary=$(grep -h -E '^flat: (func|shift) (setup|hold) at' "$work"/func.log "$work"/shift.log | sed -E 's/^flat: ([a-z]+) ([a-z]+) at ([A-Z]+): WNS ([-0-9.]+) ps.*/\1 \2 \3 \4/' | tr '\n' ',' | sed 's/,$//; s/,/, /g')
if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS $stage: WNS ps $summary"
else
  echo "FLAT TIMING FAIL $stage: WNS ps $summary"
  exit 1
fi
