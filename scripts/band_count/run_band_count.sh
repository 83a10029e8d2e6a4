#!/usr/bin/env bash
# Band crossing and track count
#
# Usage: scripts/band_count/run_band_count.sh DEF [DEF ...]
# BAND_LANE_LEF gives the lane's abstract (build/hte_lane/views/hte_lane.lef by default), BAND_DIR the
# output folder (build/own_checks/band_count) and BAND_SPACING the spacing rule (minimum or table).
set -u
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export BAND_LANE_LEF=${BAND_LANE_LEF:-$root/build/hte_lane/views/hte_lane.lef}
export BAND_DIR=${BAND_DIR:-$root/build/own_checks/band_count}

fail() {
  echo "$1"
  echo "BAND COUNT FAIL"
  exit 1
}

[ $# -gt 0 ] || fail "usage: $0 DEF [DEF ...]"
command -v openroad > /dev/null || fail "no openroad on the path"
[ -r "$BAND_LANE_LEF" ] || fail "cannot read the lane's LEF $BAND_LANE_LEF"
for design in "$@"; do
  [ -r "$design" ] || fail "cannot read $design"
done
mkdir -p "$BAND_DIR" || fail "cannot make $BAND_DIR"

# Name each layout's tables, with the parent folder where two share a file name
declare -A used
failed=0
for design in "$@"; do
  stem=$(basename "$design" .def)
  if [ -n "${used[$stem]:-}" ]; then
    stem=$(basename "$(dirname "$design")")_$stem
  fi
  used[$stem]=1
  log=$BAND_DIR/$stem.log
  echo "band count: $design (log $log)"

  # Count one layout
  rm -f "$BAND_DIR/${stem}_nets.csv" "$BAND_DIR/${stem}_tracks.csv" "$BAND_DIR/$stem.rst"
  BAND_DESIGN=$design BAND_STEM=$stem timeout 1800 \
    openroad -no_init -no_splash -exit "$root/scripts/band_count/band_count.tcl" 2>&1 \
    | tee "$log" | grep -v -E '^\[(INFO|WARNING) '
  status=$?
  if [ $status -ne 0 ]; then
    echo "band count: $design failed (exit $status)"
    failed=1
  elif [ ! -s "$BAND_DIR/${stem}_nets.csv" ] || [ ! -s "$BAND_DIR/${stem}_tracks.csv" ]; then
    echo "band count: $design left no tables"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "BAND COUNT FAIL"
  exit 1
fi
echo "BAND COUNT DONE: tables in $BAND_DIR"
