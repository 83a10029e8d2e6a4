#!/usr/bin/env bash
# Band count on damaged inputs
#
# Usage: tests/band_count_bad.sh, with BAND_LANE_LEF as for scripts/band_count/run_band_count.sh.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export BAND_LANE_LEF=${BAND_LANE_LEF:-build/hte_lane/views/hte_lane.lef}
work=build/own_checks/band_count_bad
failed=0
mkdir -p "$work"
if [ ! -r "$BAND_LANE_LEF" ]; then
  echo "FAIL cannot read the lane's LEF $BAND_LANE_LEF"
  exit 1
fi

# run the count and expect it to fail with the given line
# The arguments after the line are settings (NAME=value) and DEFs.
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  local settings=() designs=()
  for argument in "$@"; do
    case $argument in
      [A-Z]*=*) settings+=("$argument") ;;
      *) designs+=("$argument") ;;
    esac
  done
  env BAND_DIR=$work/$name "${settings[@]}" scripts/band_count/run_band_count.sh "${designs[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the count passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log" || ! grep -q '^BAND COUNT FAIL' "$log"; then
    echo "  FAIL the count exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 1 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case no_lanes: a layout without block instances"
expect_failure no_lanes "0 block instances of hte_lane" tests/cases/band_count_no_lanes.def

echo "case no_grid: two lanes and a net across the channel, but no supply grid"
expect_failure no_grid "the supply grid is missing" tests/cases/band_count_no_grid.def

echo "case unplaced: the same layout with a buffer left unplaced"
sed 's/ + PLACED ( 400002 1080 ) N ;/ ;/' tests/cases/band_count_no_grid.def > "$work/unplaced.def"
grep -q -- '- east_buffer BUFx2_ASAP7_75t_R ;' "$work/unplaced.def" || { echo "  FAIL cannot unplace the buffer"; exit 1; }
expect_failure unplaced "unplaced instances: 1," "$work/unplaced.def"

echo "case missing_design: a DEF that is not there"
expect_failure missing_design "cannot read $work/no_such.def" "$work/no_such.def"

echo "case missing_lane_view: the lane's LEF taken away"
expect_failure missing_lane_view "cannot read the lane's LEF" BAND_LANE_LEF=$work/no_such.lef \
  tests/cases/band_count_no_grid.def

rm -f "$work/unplaced.def"
if [ $failed -eq 0 ]; then
  echo "band_count_bad PASS: the count failed on every damaged input"
else
  echo "band_count_bad FAIL"
  exit 1
fi
