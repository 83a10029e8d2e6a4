#!/usr/bin/env bash
# Flat timing of release 1.2 on damaged inputs
#
# Usage: tests/flat_timing_eco_bad.sh
# Times the eco stage with damaged constraints, netlists and runs. The whole sign-off runs of both ECO'd
# levels (build/signoff/hte_lane_eco, build/signoff/hte_eco) must exist.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/flat_timing_bad_eco
failed=0
mkdir -p "$work"
for input in build/signoff/hte_eco/layout/final.v build/signoff/hte_eco/parasitics/SS.spef \
  build/signoff/hte_lane_eco/layout/final.v build/signoff/hte_lane_eco/parasitics/SS.spef build/hte/6_final.v \
  build/hte_lane/6_final.v; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the flat timing and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/flat_timing/run_flat_timing.sh eco > "$log" 2>&1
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
if ! grep -q "^flat timing, eco: top build/signoff/hte_eco/layout/final.v, lanes build/signoff/hte_lane_eco/layout/final.v," \
  "$work/tight_clock.log"; then
  echo "  FAIL the eco stage did not time the ECO'd top with the ECO'd lanes (log $work/tight_clock.log)"
  failed=1
fi

echo "case released_netlist: release 1.0's top netlist against the ECO'd top's parasitics"
expect_failure released_netlist "the parasitics do not match the netlists" FLAT_TOP_NETLIST=build/hte/6_final.v

echo "case released_lane: release 1.0's lane netlist against the ECO'd lane's parasitics"
expect_failure released_lane "the parasitics do not match the netlists" FLAT_LANE_NETLIST=build/hte_lane/6_final.v

echo "case missing_run: a sign-off folder of the top that does not exist"
expect_failure missing_run "cannot read $work/no_such_run/layout/final.v" FLAT_TOP_RUN=$work/no_such_run

echo "case missing_lane_run: a sign-off folder of the lane that does not exist"
expect_failure missing_lane_run "cannot read $work/no_such_lane_run/layout/final.v" FLAT_LANE_RUN=$work/no_such_lane_run

if [ $failed -eq 0 ]; then
  echo "flat_timing_eco_bad PASS: the check failed on every damaged input"
else
  echo "flat_timing_eco_bad FAIL"
  exit 1
fi
