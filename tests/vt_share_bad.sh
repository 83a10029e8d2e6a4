#!/usr/bin/env bash
# SLVT share on damaged netlists
#
# Usage: tests/vt_share_bad.sh [place|final], by default the stage that scripts/vt_share takes.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.v ] && [ -r build/hte_lane/6_final.v ]; then stage=final; else stage=place; fi
fi
file=$([ "$stage" = final ] && echo 6_final.v || echo 5_place.v)
work=build/own_checks/vt_share_bad
failed=0
mkdir -p "$work"

# run the count and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2 top=$3 lane=$4
  local log=$work/$name.log
  VT_TOP_NETLIST=$top VT_LANE_NETLIST=$lane scripts/vt_share/run_vt_share.sh "$stage" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|^whole|^hte" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case lane_swapped: every RVT cell of a copy of the lane's netlist swapped to SLVT"
sed -E 's/^(\s*[A-Za-z]\w*_ASAP7_75t_)R(\s)/\1SL\2/' "build/hte_lane/$file" > "$work/lane_swapped.v"
echo "  $(grep -c -E '_ASAP7_75t_SL\s' "$work/lane_swapped.v") SLVT masters in the copy, taps included"
expect_failure lane_swapped "^VT SHARE FAIL: .*over the limit: hte_lane" "build/hte/$file" "$work/lane_swapped.v"

echo "case top_batch: a batch of 40% of the top's cells swapped to SLVT"
awk '/_ASAP7_75t_[LR][[:space:]]/ && !/TAPCELL|FILLER|DECAP/ { if (count++ % 5 < 2) sub(/_ASAP7_75t_[LR][[:space:]]/, "_ASAP7_75t_SL ") } { print }' \
  "build/hte/$file" > "$work/top_batch.v"
expect_failure top_batch "^VT SHARE FAIL: .*over the limit: hte own" "$work/top_batch.v" "build/hte_lane/$file"

echo "case missing_lanes: the lane instances taken out of a copy of the top's netlist"
awk '/^ *hte_lane / { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' "build/hte/$file" > "$work/missing_lanes.v"
expect_failure missing_lanes "instantiates 0 lanes" "$work/missing_lanes.v" "build/hte_lane/$file"

echo "case missing_netlist"
expect_failure missing_netlist "cannot read" "build/hte/$file" "$work/no_such.v"

if [ $failed -eq 0 ]; then
  echo "vt_share_bad PASS: the check failed on every damaged input"
else
  echo "vt_share_bad FAIL"
  exit 1
fi
