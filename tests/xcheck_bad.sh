#!/usr/bin/env bash
# Reset check on damaged RTL

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/xcheck_bad
failed=0

# copy the RTL and remove one line from a copied file
damage() {
  local name=$1 file=$2 line=$3
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if [ "$(grep -c -x -F -- "$line" "$work/$name/rtl/$file")" != 1 ]; then
    echo "  FAIL the line to remove is not in $file exactly once: $line"
    return 1
  fi
  grep -v -x -F -- "$line" "rtl/$file" > "$work/$name/rtl/$file"
  echo "  removed from $file: $(echo "$line" | sed 's/^ *//')"
}

# run the check on the copy and expect it to fail with the given line
expect_failure() {
  local name=$1 level=$2 expected=$3
  local log=$work/$name.log
  RTL_DIR=$work/$name/rtl CHECK_DIR=$work/$name scripts/xcheck/run_xcheck.sh "$level" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 3 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case lane_valid: lookup valid of the lane without reset"
if damage lane_valid lane/hte_lane.sv "      s0_valid <= 1'b0;"; then
  expect_failure lane_valid hte_lane "res_valid is unknown"
else
  failed=1
fi

echo "case top_valid: solicitation valid of the top without reset"
if damage top_valid top/hte_solicit.sv "      sol_valid <= 1'b0;"; then
  expect_failure top_valid hte "sol_valid is unknown"
else
  failed=1
fi

echo "case missing_file: one lane source left out"
rm -rf "$work/missing_file"
mkdir -p "$work/missing_file"
cp -r rtl "$work/missing_file/rtl"
rm "$work/missing_file/rtl/lane/hte_lane_secded.sv"
expect_failure missing_file hte_lane "XCHECK FAIL hte_lane"

if [ $failed -eq 0 ]; then
  echo "xcheck_bad PASS: the check failed on every damaged input"
else
  echo "xcheck_bad FAIL"
  exit 1
fi
