#!/usr/bin/env bash
# IR drop on damaged inputs
#
# Usage: tests/ir_drop_bad.sh [place|final]
# Needs the virus power that scripts/power_ratio/run_power_ratio.sh leaves in its build folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.odb ] && [ -r build/hte_lane/6_final.odb ]; then stage=final; else stage=place; fi
fi
database=$([ "$stage" = final ] && echo 6_final.odb || echo 5_place.odb)
work=build/own_checks/ir_drop_bad
failed=0
mkdir -p "$work"
for input in build/hte/power_sources.toml build/hte/$database; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the analysis and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/ir_drop/run_ir_drop.sh $stage > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|IR DROP" "$log" | sort -u | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# write a copy of the top's database with some of a lane's supply vias removed
cut_vias() {
  local name=$1
  shift
  env "$@" CUT_INPUT=build/hte/$database CUT_OUTPUT=$work/$name.odb \
    timeout 600 tools/layout.sh tests/ir_drop_cut_vias.tcl "$work/${name}_cut.log"
  local status=$?
  grep '^cut: ' "$work/${name}_cut.log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ ! -r "$work/$name.odb" ]; then
    echo "  FAIL cannot write $work/$name.odb (log $work/${name}_cut.log)"
    exit 1
  fi
}

echo "case as_built: the top as built, every lane supply pin joined"
log=$work/as_built.log
CHECK_DIR=$work/as_built scripts/ir_drop/run_ir_drop.sh $stage > "$log" 2>&1
status=$?
if grep -q -E "^ir: [1-9][0-9]* supply pin shapes of blocks, 0 not joined by the top's grid$" "$work/as_built/hte.log" \
  && ! grep -q "not joined by the top's grid:" "$work/as_built/hte.log"; then
  grep -E "lane supply pins|IR DROP" "$log" | sed 's/^/  /'
  echo "  ok, exit $status"
else
  echo "  FAIL the undamaged top is reported open or was not checked (log $log)"
  failed=1
fi

echo "case open_lane: every supply via over u_lane3 removed"
rm -f "$work/open_lane.odb"
cut_vias open_lane CUT_LANE=u_lane3 "CUT_NETS=VDD VSS"
expect_failure open_lane "u_lane3 VDD M6 pins: 0 of [0-9]+ shapes reached by 0 vias, not joined by the top's grid" \
  IR_TOP_DATABASE=$work/open_lane.odb
rm -f "$work/open_lane.odb"

echo "case open_strap: the VDD vias over the top M6 strap of u_lane5 removed"
rm -f "$work/open_strap.odb"
cut_vias open_strap CUT_LANE=u_lane5 CUT_NETS=VDD CUT_STRAP=27
bottom=$(sed -n -E 's/^cut: .* between y ([0-9.]+) and .*/\1/p' "$work/open_strap_cut.log")
expect_failure open_strap "u_lane5 VDD M6 pins: [0-9]+ of [0-9]+ shapes .*not joined by the top's grid: \([0-9.]+, $bottom\)" \
  IR_TOP_DATABASE=$work/open_strap.odb
rm -f "$work/open_strap.odb"

echo "case one_bump: every VDD bump of the top but the west one taken away"
python3 - build/hte/power_sources.toml "$work/one_bump.toml" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r'^sources\.VDD = \[(\["M9", [-0-9.]+, [-0-9.]+\])', text, re.M).group(1)
text = re.sub(r'^sources\.VDD = .*$', f'sources.VDD = [{first}]', text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"  VDD now fed at {first} alone")
PYTHON
[ $? -eq 0 ] || exit 1
expect_failure one_bump "VDD lane .*over: top" IR_SOURCES=$work/one_bump.toml

echo "case moved_bumps: every VSS point moved onto the west end's VSS straps"
python3 - build/hte/power_sources.toml "$work/moved_bumps.toml" <<'PYTHON'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
for number, line in enumerate(lines):
    if line.startswith("sources.VSS"):
        west = re.search(r'\["M9", ([-0-9.]+),', line).group(1)
        lines[number] = re.sub(r'\["M9", [-0-9.]+,', f'["M9", {west},', line)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
[ $? -eq 0 ] || exit 1
expect_failure moved_bumps "VSS lane .*over: top" IR_SOURCES=$work/moved_bumps.toml

echo "case missing_power: no virus power"
mkdir -p "$work/no_power"
expect_failure missing_power "cannot read $work/no_power/virus_instances.tsv" IR_POWER_DIR=$work/no_power

if [ $failed -eq 0 ]; then
  echo "ir_drop_bad PASS: the check failed on every damaged input"
else
  echo "ir_drop_bad FAIL"
  exit 1
fi
