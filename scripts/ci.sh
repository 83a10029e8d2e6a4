#!/usr/bin/env bash
# Continuous integration steps
#
# Runs every step even after a failure, then prints one summary line and exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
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

# check the function at both levels, with coverage from RTL freeze on
step signoff-lane signoff run signoff/hte_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_hte_lane
step signoff-top signoff run signoff/hte.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_hte

# the ECOs: the patched copy's function at both levels, and its reset from unknown state
step eco-sources make eco-sources
step signoff-lane-eco signoff run signoff/hte_lane_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_hte_lane_eco
step signoff-eco signoff run signoff/hte_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_hte_eco
step xcheck-eco env SOURCE_DIR=build/eco/src scripts/xcheck/run_xcheck.sh hte_lane hte

# reset from unknown state, with its bad-input test
step xcheck scripts/xcheck/run_xcheck.sh hte_lane hte
step xcheck-bad tests/xcheck_bad.sh

# lane flow through global placement, with the stage checks
step lane-gpl make lane-gpl

# equivalence of the lane's placed netlist
step eqcheck-lane make eqcheck-lane

# floorplan and scan targets on the lane, with the bad-input test
step floorplan-lane make check-floorplan-lane
step floorplan-bad make check-floorplan-bad

# scan shift through every lane chain, with the bad-input test
step scan-shift-lane make scan-shift-lane
step scan-shift-bad make scan-shift-bad

# pin windows of the lane's abstract, on good and damaged inputs
step lef-windows-bad tests/lef_windows_bad.sh

# abutted-port check on good and damaged inputs
step abutted-ports-bad tests/abutted_ports_bad.sh

# the lane's hold ECO list, written from good and damaged sign-off tables
step hold-swaps-bad tests/hold_swaps_bad.sh

# the top's ECO list, written from good and damaged sign-off tables and slew reports
step top-fixes-bad tests/top_fixes_bad.sh

# digest comparison with a hand-off manifest, on good and damaged digests
step compare-digests-bad tests/compare_digests_bad.sh

# early sign-off of both levels and of the patched top
step early make early-ci
step early-eco make early-eco-ci
step early-lane-eco make early-lane-eco-ci

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
