#!/usr/bin/env bash
# IR drop of release 1.2 on damaged inputs
#
# Usage: tests/ir_drop_eco_bad.sh
# Needs both ECO'd levels' databases and the ECO'd lane's views, and the virus power that
# scripts/power_ratio/run_power_ratio.sh eco leaves in its build folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
database=build/hte_eco/7_final.odb
lane_database=build/hte_lane_eco/7_final.odb
work=build/own_checks/ir_drop_bad_eco
failed=0
mkdir -p "$work"
for input in "$database" "$lane_database" build/hte_lane_eco/views/hte_lane.lef build/hte_lane_eco/views/hte_lane_tt.lib \
  build/own_checks/power_ratio_eco/virus_instances.tsv; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the analysis and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/ir_drop/run_ir_drop.sh eco > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|IR DROP" "$log" | sort -u | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case open_lane: every supply via over u_lane3 removed from a copy of the ECO'd top"
rm -f "$work/open_lane.odb"
CUT_LANE=u_lane3 CUT_NETS="VDD VSS" CUT_INPUT=$database CUT_OUTPUT=$work/open_lane.odb \
  timeout 600 tools/layout.sh tests/ir_drop_cut_vias.tcl "$work/open_lane_cut.log"
status=$?
grep '^cut: ' "$work/open_lane_cut.log" | sed 's/^/  /'
if [ $status -ne 0 ] || [ ! -r "$work/open_lane.odb" ]; then
  echo "  FAIL cannot write $work/open_lane.odb (log $work/open_lane_cut.log)"
  failed=1
else
  expect_failure open_lane "u_lane3 VDD M6 pins: 0 of [0-9]+ shapes reached by 0 vias, not joined by the top's grid" \
    IR_TOP_DATABASE=$work/open_lane.odb
  if ! grep -q "^analyzing hte_lane, $lane_database " "$work/open_lane.log"; then
    echo "  FAIL the eco stage did not analyze the ECO'd lane's database (log $work/open_lane.log)"
    failed=1
  fi
fi
rm -f "$work/open_lane.odb"

echo "case missing_power: no virus power of release 1.2"
mkdir -p "$work/no_power"
expect_failure missing_power "cannot read $work/no_power/virus_instances.tsv" IR_POWER_DIR=$work/no_power

echo "case missing_database: an ECO'd top that is not there"
expect_failure missing_database "cannot read $work/no_such.odb" IR_TOP_DATABASE=$work/no_such.odb

if [ $failed -eq 0 ]; then
  echo "ir_drop_eco_bad PASS: the check failed on every damaged input"
else
  echo "ir_drop_eco_bad FAIL"
  exit 1
fi
