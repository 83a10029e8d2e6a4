#!/usr/bin/env bash
# Strip floorplan check of the top
#
# Usage: scripts/check_strip/run_check_strip.sh [place|final|eco]
# The final stage reads both levels' routed DEFs. The placed stage reads the top's placed DEF and the lane's
# routed DEF, or its placed one before the lane is routed. The eco stage reads the ECO'd top
# (build/hte_eco/7_final.def) with the ECO'd lane's DEF, judges it as a routed top and writes to
# build/own_checks/check_strip_eco. By default the final stage is taken once both routed DEFs exist.
# CHECK_DESIGN, CHECK_LANE_DESIGN, CHECK_LANE_LEF and CHECK_SETTINGS replace the inputs, and CHECK_DIR the
# build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.def ] && [ -r build/hte_lane/6_final.def ]; then stage=final; else stage=place; fi
fi
work=${CHECK_DIR:-build/own_checks/check_strip$([ "$stage" = eco ] && echo _eco)}

fail() {
  echo "$1"
  echo "STRIP CHECK FAIL $stage"
  exit 1
}

# Choose the layouts
judged=$stage
case $stage in
  final)
    top=build/hte/6_final.def
    lane=build/hte_lane/6_final.def
    ;;
  eco)
    top=build/hte_eco/7_final.def
    lane=build/hte_lane_eco/7_final.def
    lane_lef=build/hte_lane_eco/views/hte_lane.lef
    judged=final
    ;;
  place)
    top=build/hte/5_place.def
    lane=build/hte_lane/6_final.def
    [ -r "$lane" ] || lane=build/hte_lane/5_place.def
    ;;
  *) fail "unknown stage $stage" ;;
esac
export CHECK_STAGE=$judged
export CHECK_DESIGN=${CHECK_DESIGN:-$top}
export CHECK_LANE_DESIGN=${CHECK_LANE_DESIGN:-$lane}
export CHECK_LANE_LEF=${CHECK_LANE_LEF:-${lane_lef:-build/hte_lane/views/hte_lane.lef}}
export CHECK_SETTINGS=${CHECK_SETTINGS:-flow/hte/settings.tcl}
for input in "$CHECK_DESIGN" "$CHECK_LANE_DESIGN" "$CHECK_LANE_LEF" "$CHECK_SETTINGS"; do
  [ -r "$input" ] || fail "cannot read $input"
done
mkdir -p "$work" || fail "cannot make $work"
echo "strip check, $stage: top $CHECK_DESIGN, lane $CHECK_LANE_DESIGN with $CHECK_LANE_LEF"

# Run the check
log=$work/check_strip.log
timeout 900 openroad -no_init -no_splash -exit scripts/check_strip/check_strip.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|REPORT) |^strip check: [0-9]' "$log"
if [ $status -eq 0 ] && grep -q '^strip check: [0-9]* passed, 0 failed' "$log"; then
  echo "STRIP CHECK PASS $stage"
else
  grep -m 5 -E '^(Error|\[ERROR)' "$log"
  echo "STRIP CHECK FAIL $stage (exit $status, log $log)"
  exit 1
fi
