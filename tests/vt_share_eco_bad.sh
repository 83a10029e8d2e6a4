#!/usr/bin/env bash
# SLVT share of release 1.2 on damaged netlists
#
# Usage: tests/vt_share_eco_bad.sh
# Damages copies of the ECO'd netlists (build/hte_eco/7_final.v, build/hte_lane_eco/7_final.v) and counts
# them at the eco stage.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
top=build/hte_eco/7_final.v
lane=build/hte_lane_eco/7_final.v
work=build/own_checks/vt_share_bad_eco
failed=0
mkdir -p "$work"
for input in "$top" "$lane"; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the count and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" scripts/vt_share/run_vt_share.sh eco > "$log" 2>&1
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

echo "case as_built: the eco stage on its own inputs"
log=$work/as_built.log
scripts/vt_share/run_vt_share.sh eco > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^SLVT share, eco: top $top, lane $lane$" "$log"; then
  grep -E '^hte own|^VT SHARE' "$log" | sed 's/^/  /'
  echo "  ok, exit $status"
else
  echo "  FAIL the eco stage did not pass on $top and $lane (exit $status, log $log)"
  failed=1
fi

echo "case lane_swapped: every RVT cell of a copy of the ECO'd lane's netlist swapped to SLVT"
sed -E 's/^(\s*[A-Za-z]\w*_ASAP7_75t_)R(\s)/\1SL\2/' "$lane" > "$work/lane_swapped.v"
echo "  $(grep -c -E '_ASAP7_75t_SL\s' "$work/lane_swapped.v") SLVT masters in the copy, taps included"
expect_failure lane_swapped "^VT SHARE FAIL: .*over the limit: hte_lane" VT_LANE_NETLIST=$work/lane_swapped.v

echo "case top_batch: a batch of 40% of the ECO'd top's cells swapped to SLVT"
awk '/_ASAP7_75t_[LR][[:space:]]/ && !/TAPCELL|FILLER|DECAP/ { if (count++ % 5 < 2) sub(/_ASAP7_75t_[LR][[:space:]]/, "_ASAP7_75t_SL ") } { print }' \
  "$top" > "$work/top_batch.v"
expect_failure top_batch "^VT SHARE FAIL: .*over the limit: hte own" VT_TOP_NETLIST=$work/top_batch.v

echo "case missing_lanes: the lane instances taken out of a copy of the ECO'd top's netlist"
awk '/^ *hte_lane / { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' "$top" > "$work/missing_lanes.v"
expect_failure missing_lanes "instantiates 0 lanes" VT_TOP_NETLIST=$work/missing_lanes.v

rm -f "$work/lane_swapped.v" "$work/top_batch.v" "$work/missing_lanes.v"
if [ $failed -eq 0 ]; then
  echo "vt_share_eco_bad PASS: the eco stage passed as built and failed on every damaged input"
else
  echo "vt_share_eco_bad FAIL"
  exit 1
fi
