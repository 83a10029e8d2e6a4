#!/usr/bin/env bash
# Power ratio of release 1.2 on damaged sources
#
# Usage: tests/power_ratio_eco_bad.sh
# Each case takes a copy of the patched sources (build/eco/src) with one file removed. The netlists of the
# eco stage, which the sign-off runs of both ECO'd levels write, must exist, because the check reads them
# before the sources.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sources=build/eco/src
work=build/own_checks/power_ratio_bad_eco
failed=0
mkdir -p "$work"
for input in build/signoff/hte_eco/layout/final.v build/signoff/hte_lane_eco/layout/final.v "$sources/rtl/hte_pkg.sv" \
  "$sources/tb/hte_tb.sv"; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the check on a copy of the sources and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  local log=$work/$name.log
  SOURCE_DIR=$work/$name/src CHECK_DIR=$work/$name scripts/power_ratio/run_power_ratio.sh eco > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|POWER RATIO" "$log" | sort -u | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# copy the patched sources without one file
copy_without() {
  rm -rf "$work/$1" && mkdir -p "$work/$1" && cp -r "$sources" "$work/$1/src" && rm "$work/$1/src/$2"
  echo "  removed $2 from a copy of $sources"
}

echo "case missing_testbench: the patched copy without its testbench"
copy_without missing_testbench tb/hte_tb.sv
expect_failure missing_testbench "cannot read $work/missing_testbench/src/tb/hte_tb.sv"

echo "case missing_package: the patched copy without the package"
copy_without missing_package rtl/hte_pkg.sv
expect_failure missing_package "cannot read $work/missing_package/src/rtl/hte_pkg.sv"

if [ $failed -eq 0 ]; then
  echo "power_ratio_eco_bad PASS: the check failed on every damaged input"
else
  echo "power_ratio_eco_bad FAIL"
  exit 1
fi
