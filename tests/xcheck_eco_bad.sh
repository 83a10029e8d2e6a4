#!/usr/bin/env bash
# Reset check of the patched sources on damaged copies
#
# Usage: tests/xcheck_eco_bad.sh
# Each case damages a copy of the patched sources of release 1.2 (build/eco/src), which carry the ECOs of
# both levels, and runs the check on it through SOURCE_DIR.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sources=build/eco/src
work=build/checks/xcheck_bad_eco
failed=0
if [ ! -r "$sources/patched.txt" ]; then
  echo "FAIL cannot read $sources/patched.txt: make eco-sources first"
  exit 1
fi

# copy the patched sources and remove one line from a copied file
damage() {
  local name=$1 file=$2 line=$3
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$sources" "$work/$name/src"
  if [ "$(grep -c -x -F -- "$line" "$sources/$file")" != 1 ]; then
    echo "  FAIL the line to remove is not in $file exactly once: $line"
    return 1
  fi
  grep -v -x -F -- "$line" "$sources/$file" > "$work/$name/src/$file"
  echo "  removed from $file: $(echo "$line" | sed 's/^ *//')"
}

# run the check on the copy and expect it to fail with the given line
expect_failure() {
  local name=$1 level=$2 expected=$3
  local log=$work/$name.log
  SOURCE_DIR=$work/$name/src CHECK_DIR=$work/$name scripts/xcheck/run_xcheck.sh "$level" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 3 -E -- "$expected|^sources: " "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case as_built: both levels of the patched sources as they are, the top reading back its own ID"
mkdir -p "$work"
id=$(sed -n "s/.*ID_VALUE = 32'h\([0-9a-fA-F_]*\);.*/\1/p" "$sources/rtl/top/hte_regs.sv" | tr -d _)
log=$work/as_built.log
SOURCE_DIR=$sources CHECK_DIR=$work/as_built scripts/xcheck/run_xcheck.sh hte_lane hte > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && [ -n "$id" ] && grep -q "^sources: .* from $sources/rtl$" "$log" && grep -q -i "ID reads 0x$id" "$log" &&
  grep -q '^XCHECK PASS hte_lane hte$' "$log"; then
  grep -E '^sources: |ID reads|^XCHECK' "$log" | sed 's/^/  /'
  echo "  ok, exit $status"
else
  echo "  FAIL the patched sources did not pass, or their ID (${id:-not found}) was not read (exit $status, log $log)"
  failed=1
fi

echo "case top_valid: solicitation valid of the patched top without reset"
if damage top_valid rtl/top/hte_solicit.sv "      sol_valid <= 1'b0;"; then
  expect_failure top_valid hte "sol_valid is unknown"
else
  failed=1
fi

echo "case lane_valid: lookup valid of the lane without reset, in the patched copy"
if damage lane_valid rtl/lane/hte_lane.sv "      s0_valid <= 1'b0;"; then
  expect_failure lane_valid hte_lane "res_valid is unknown"
else
  failed=1
fi

echo "case lane_eco_pending: the pending report of the patched glean queue without reset"
if damage lane_eco_pending rtl/lane/hte_lane_glean_queue.sv "      report_pending <= 1'b0;"; then
  expect_failure lane_eco_pending hte_lane "gl_valid is unknown"
else
  failed=1
fi

echo "case missing_file: the patched CAM left out"
rm -rf "$work/missing_file"
mkdir -p "$work/missing_file"
cp -r "$sources" "$work/missing_file/src"
rm "$work/missing_file/src/rtl/top/hte_cam.sv"
expect_failure missing_file hte "XCHECK FAIL hte"

if [ $failed -eq 0 ]; then
  echo "xcheck_eco_bad PASS: the patched sources passed and every damaged copy failed"
else
  echo "xcheck_eco_bad FAIL"
  exit 1
fi
