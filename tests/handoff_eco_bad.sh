#!/usr/bin/env bash
# Release 1.1 hand-off on damaged inputs
#
# Usage: tests/handoff_eco_bad.sh
# The first case collects the lane alone from a copy of build/hte_lane whose view differs from release 1.0,
# the second the ECO'd top alone from an empty build folder and an empty sign-off folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/handoff_bad_eco
source_dir=build/hte_lane
failed=0
rm -rf "$work"
mkdir -p "$work"
for input in 6_final.gds 6_final.def 6_final.v scan_chains.txt views/hte_lane.lef views/hte_lane_ss.lib; do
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

# Collect release 1.1 and expect the item of the level to fail with the given line
expect_failure() {
  local name=$1 level=$2 item=$3 expected=$4
  shift 4
  local log=$work/$name.log
  make --no-print-directory handoff-eco HANDOFF_ECO_AFTER= HANDOFF_LEVELS=$level HANDOFF_ECO_DIR=$work/$name/handoff "$@" \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the target passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the target exited $status without '$expected' (log $log)"
    failed=1
  elif ! grep -q -E -- "^HANDOFF FAIL: .*$level $item" "$log"; then
    echo "  FAIL the target exited $status, but not for the $level $item (log $log)"
    failed=1
  elif ! grep -q '^release  1.1$' "$work/$name/handoff/MANIFEST.txt"; then
    echo "  FAIL the manifest does not name release 1.1 (log $log)"
    failed=1
  else
    grep -E -- "$expected|^HANDOFF FAIL|^(release|status) " "$log" "$work/$name/handoff/MANIFEST.txt" | cut -d: -f2- | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case changed_view: one comment line added to the lane's SS view"
copy=$(copy_lane changed_view)
rm "$copy/views/hte_lane_ss.lib"
{ cat "$source_dir/views/hte_lane_ss.lib"; echo "/* added */"; } > "$copy/views/hte_lane_ss.lib"
expect_failure changed_view hte_lane "layout and views as in release 1.0" "DIFFERS +hte_lane/hte_lane_ss.lib" \
  HANDOFF_LANE=$copy

echo "case missing_top: an empty build folder for the ECO'd top and no sign-off run"
mkdir -p "$work/missing_top/hte_eco" "$work/missing_top/signoff"
expect_failure missing_top hte GDS "missing input: $work/missing_top/hte_eco/7_final.gds" \
  HANDOFF_ECO_TOP=$work/missing_top/hte_eco HANDOFF_SIGNOFF=$work/missing_top/signoff
if ! grep -q "the whole sign-off run of hte_eco writes them to $work/missing_top/signoff/hte_eco/parasitics" "$work/missing_top.log"; then
  echo "  FAIL the top's parasitics were not looked for in the run hte_eco (log $work/missing_top.log)"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "handoff_eco_bad PASS: the target failed on every damaged input"
else
  echo "handoff_eco_bad FAIL"
  exit 1
fi
