#!/usr/bin/env bash
# Release 1.2 hand-off on damaged inputs
#
# Usage: tests/handoff_eco_bad.sh
# The lane cases collect the lane alone, with an empty sign-off folder: first the ECO'd lane of
# build/hte_lane_eco, whose ECO registers must be found, then release 1.0's lane under the ECO's file names,
# then the ECO'd lane with release 1.0's DEF. The last case collects the ECO'd top alone from an empty build
# folder and an empty sign-off folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/handoff_bad_eco
eco_lane=build/hte_lane_eco
released_lane=build/hte_lane
failed=0
rm -rf "$work"
mkdir -p "$work"
for input in $eco_lane/7_final.gds $eco_lane/7_final.def $eco_lane/7_final.v $eco_lane/scan_chains.txt \
  $eco_lane/views/hte_lane.lef $eco_lane/views/hte_lane_ss.lib $released_lane/6_final.gds $released_lane/6_final.def \
  $released_lane/6_final.v $released_lane/scan_chains.txt $released_lane/views/hte_lane.lef; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input, so no case can run"
    exit 1
  fi
done
register=$(awk '$1 == "new" { sub(/\[.*/, "", $2); print $2; exit }' eco/lane_registers.txt)
if [ -z "$register" ]; then
  echo "FAIL eco/lane_registers.txt lists no new register, so no lane case can run"
  exit 1
fi

# Link a lane's build folder into a case
link_lane() {
  local copy=$work/$1/hte_lane source=$2
  mkdir -p "$copy/views" "$work/$1/signoff"
  for file in "$source"/* "$source"/views/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$copy/${file#"$source"/}"
  done
  echo "$copy"
}

# Collect release 1.2 into a case's folder
collect() {
  local name=$1 level=$2
  shift 2
  make --no-print-directory handoff-eco HANDOFF_ECO_AFTER= HANDOFF_LEVELS=$level HANDOFF_ECO_DIR=$work/$name/handoff "$@" \
    > "$work/$name.log" 2>&1
}

# Collect release 1.2 and expect the item of the level to fail with the given line
expect_failure() {
  local name=$1 level=$2 item=$3 expected=$4
  shift 4
  local log=$work/$name.log
  collect "$name" "$level" "$@"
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
  elif ! grep -q '^release  1.2$' "$work/$name/handoff/MANIFEST.txt"; then
    echo "  FAIL the manifest does not name release 1.2 (log $log)"
    failed=1
  else
    grep -E -- "$expected|^HANDOFF FAIL|^(release|status) " "$log" "$work/$name/handoff/MANIFEST.txt" | cut -d: -f2- | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case eco_lane: the ECO'd lane as built, without its sign-off run"
copy=$(link_lane eco_lane $eco_lane)
collect eco_lane hte_lane HANDOFF_ECO_LANE=$copy HANDOFF_SIGNOFF=$work/eco_lane/signoff
log=$work/eco_lane.log
if grep -q "^  the netlist and DEF hold the new registers of the lane's ECO: " "$log" &&
  grep -q -E "^HANDOFF FAIL: 1 items failed in [0-9]+ s: hte_lane parasitics$" "$log" &&
  grep -q "the whole sign-off run of hte_lane_eco writes them to $work/eco_lane/signoff/hte_lane_eco/parasitics" "$log" &&
  grep -q '^release  1.2$' "$work/eco_lane/handoff/MANIFEST.txt"; then
  grep -E "new registers of the lane's ECO|^HANDOFF FAIL" "$log" | sed 's/^/  /'
  echo "  ok, the ECO's registers were found, and only the parasitics of the run hte_lane_eco were missing"
else
  echo "  FAIL the ECO'd lane did not collect, apart from its parasitics of the run hte_lane_eco (log $log)"
  failed=1
fi

echo "case released_lane: release 1.0's lane under the file names of the ECO"
copy=$(link_lane released_lane $released_lane)
for suffix in gds def v; do
  ln -s "$(realpath $released_lane/6_final.$suffix)" "$copy/7_final.$suffix"
done
expect_failure released_lane hte_lane "registers of the lane's ECO" "hte_lane.v holds no register $register of the lane's ECO" \
  HANDOFF_ECO_LANE=$copy HANDOFF_SIGNOFF=$work/released_lane/signoff

echo "case released_def: the ECO'd lane with release 1.0's DEF"
copy=$(link_lane released_def $eco_lane)
rm "$copy/7_final.def"
ln -s "$(realpath $released_lane/6_final.def)" "$copy/7_final.def"
expect_failure released_def hte_lane "registers of the lane's ECO" "hte_lane.def holds no register $register of the lane's ECO" \
  HANDOFF_ECO_LANE=$copy HANDOFF_SIGNOFF=$work/released_def/signoff
if grep -q "hte_lane.v holds no register" "$work/released_def.log"; then
  echo "  FAIL the ECO'd netlist was reported without the ECO's registers (log $work/released_def.log)"
  failed=1
fi

echo "case missing_top: an empty build folder for the ECO'd top and no sign-off run"
mkdir -p "$work/missing_top/hte_eco" "$work/missing_top/signoff"
expect_failure missing_top hte GDS "missing input: $work/missing_top/hte_eco/7_final.gds" \
  HANDOFF_ECO_TOP=$work/missing_top/hte_eco HANDOFF_SIGNOFF=$work/missing_top/signoff
if ! grep -q "the whole sign-off run of hte_eco writes them to $work/missing_top/signoff/hte_eco/parasitics" "$work/missing_top.log"; then
  echo "  FAIL the top's parasitics were not looked for in the run hte_eco (log $work/missing_top.log)"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "handoff_eco_bad PASS: the ECO'd lane's registers were found and the target failed on every damaged input"
else
  echo "handoff_eco_bad FAIL"
  exit 1
fi
