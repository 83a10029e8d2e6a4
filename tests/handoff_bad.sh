#!/usr/bin/env bash
# Hand-off views on damaged inputs
#
# Usage: tests/handoff_bad.sh
# Each case collects the lane alone from a copy of build/hte_lane with one input taken away or damaged.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/handoff_bad
source_dir=build/hte_lane
failed=0
rm -rf "$work"
mkdir -p "$work"
for input in 6_final.gds 6_final.def 6_final.v scan_chains.txt views/hte_lane.lef; do
  if [ ! -r "$source_dir/$input" ]; then
    echo "FAIL cannot read $source_dir/$input, so no case can run"
    exit 1
  fi
done

# Copy the lane's build folder by links
copy_lane() {
  local copy=$work/$1/hte_lane
  mkdir -p "$copy/views"
  for file in "$source_dir"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
  done
  for file in "$source_dir"/views/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$copy/views/$(basename "$file")"
  done
  echo "$copy"
}

# Collect the copy and expect the item to fail with the given line
expect_failure() {
  local name=$1 item=$2 expected=$3
  local log=$work/$name.log
  make --no-print-directory handoff HANDOFF_AFTER= HANDOFF_LEVELS=hte_lane HANDOFF_LANE=$work/$name/hte_lane \
    HANDOFF_DIR=$work/$name/handoff > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the target passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the target exited $status without '$expected' (log $log)"
    failed=1
  elif ! grep -q -E -- "^HANDOFF FAIL: .*hte_lane $item" "$log"; then
    echo "  FAIL the target exited $status, but not for the lane's $item (log $log)"
    failed=1
  elif [ "$item" = GDS ] && grep -q -E -- "  hte_lane/hte_lane.gds$" "$work/$name/handoff/MANIFEST.txt"; then
    echo "  FAIL the manifest lists the damaged GDS (log $log)"
    failed=1
  else
    grep -E -- "$expected|^HANDOFF FAIL|^status" "$log" "$work/$name/handoff/MANIFEST.txt" | cut -d: -f2- | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case missing_gds: the lane's GDS taken away"
copy=$(copy_lane missing_gds)
rm "$copy/6_final.gds"
expect_failure missing_gds GDS "missing input: .*/missing_gds/hte_lane/6_final.gds"

echo "case cut_gds: the lane's GDS cut to its first 3 bytes"
copy=$(copy_lane cut_gds)
rm "$copy/6_final.gds"
head -c 3 "$source_dir/6_final.gds" > "$copy/6_final.gds"
expect_failure cut_gds GDS "6_final.gds does not begin with a GDS header record"

echo "case short_chain: one flop taken out of the lane's first scan chain"
copy=$(copy_lane short_chain)
rm "$copy/scan_chains.txt"
awk '/^chain 0 / { chain = 1; print; next } chain && !/^chain / { chain = 0; next } { print }' \
  "$source_dir/scan_chains.txt" > "$copy/scan_chains.txt"
expect_failure short_chain "scan report" "chain 0 lists [0-9]+ flops for length [0-9]+"

echo "case other_design: the top's DEF in place of the lane's"
copy=$(copy_lane other_design)
if [ -r build/hte/6_final.def ]; then
  rm "$copy/6_final.def"
  ln -s "$(realpath build/hte/6_final.def)" "$copy/6_final.def"
  expect_failure other_design DEF "6_final.def does not begin as expected \(no '\^DESIGN hte_lane ;'"
else
  echo "  FAIL cannot read build/hte/6_final.def"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "handoff_bad PASS: the target failed on every damaged input"
else
  echo "handoff_bad FAIL"
  exit 1
fi
