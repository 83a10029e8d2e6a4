#!/usr/bin/env bash
# Flat timing on damaged inputs
#
# Usage: tests/flat_timing_bad.sh [place|final], by default the stage that scripts/flat_timing takes.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-}
work=build/own_checks/flat_timing_bad
failed=0
mkdir -p "$work"

# run the flat timing and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/flat_timing/run_flat_timing.sh $stage > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|FLAT TIMING" "$log" | sort -u | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case tight_clock: a copy of the functional constraints with the core clock at 850 ps"
sed 's/^set clock_period 1000$/set clock_period 850/' constraints/hte_func.sdc > "$work/hte_func_tight.sdc"
grep -q '^set clock_period 850$' "$work/hte_func_tight.sdc" || { echo "  FAIL cannot tighten the clock"; exit 1; }
expect_failure tight_clock "func setup at SS: WNS -[0-9.]+ ps.*MISSED" FLAT_SDC_FUNC=$work/hte_func_tight.sdc

echo "case missing_constraints: the shift constraints taken away"
expect_failure missing_constraints "cannot read $work/no_such.sdc" FLAT_SDC_SHIFT=$work/no_such.sdc

if [ $failed -eq 0 ]; then
  echo "flat_timing_bad PASS: the check failed on every damaged input"
else
  echo "flat_timing_bad FAIL"
  exit 1
fi
