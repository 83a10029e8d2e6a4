#!/usr/bin/env bash
# Power ratio on damaged inputs
#
# Usage: tests/power_ratio_bad.sh
# Works on the power files that scripts/power_ratio/run_power_ratio.sh left in its build folder
# (POWER_DIR), which must be there.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
power=${POWER_DIR:-build/own_checks/power_ratio}
work=build/own_checks/power_ratio_bad
failed=0
for file in virus_cells.txt workload_cells.txt virus_bench.txt workload_bench.txt virus_window.txt workload_window.txt; do
  if [ ! -r "$power/$file" ]; then
    echo "FAIL cannot read $power/$file: run scripts/power_ratio/run_power_ratio.sh first"
    exit 1
  fi
done

# judge a damaged copy of the power files and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  local log=$work/$name.log
  POWER_JUDGE_ONLY=1 CHECK_DIR=$work/$name scripts/power_ratio/run_power_ratio.sh > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|^standard-cell|POWER RATIO" "$log" | sort -u | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# copy the power files, passed as both bench runs
copy_power() {
  rm -rf "$work/$1" && mkdir -p "$work/$1" && cp "$power"/*_cells.txt "$power"/*_window.txt "$work/$1/"
  echo "BENCH PASS exit 0" > "$work/$1/virus_bench.txt"
  echo "BENCH PASS exit 0" > "$work/$1/workload_bench.txt"
}

echo "case virus_scaled: the virus power scaled down to the workload's"
copy_power virus_scaled
python3 -c "import sys; print(f'{float(sys.argv[1]) * 1.05:.6e}')" "$(cat "$power/workload_cells.txt")" > "$work/virus_scaled/virus_cells.txt"
expect_failure virus_scaled "ratio below 1.1"

echo "case bench_failed: the workload run failed"
copy_power bench_failed
python3 -c "import sys; print(f'{float(sys.argv[1]) * 0.5:.6e}')" "$(cat "$power/virus_cells.txt")" > "$work/bench_failed/workload_cells.txt"
echo "BENCH FAIL exit 1" > "$work/bench_failed/workload_bench.txt"
expect_failure bench_failed "the workload run did not pass"

echo "case missing_power: no power of the workload"
copy_power missing_power
rm "$work/missing_power/workload_cells.txt"
expect_failure missing_power "cannot read .*workload_cells.txt"

if [ $failed -eq 0 ]; then
  echo "power_ratio_bad PASS: the check failed on every damaged input"
else
  echo "power_ratio_bad FAIL"
  exit 1
fi
