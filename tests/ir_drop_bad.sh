#!/usr/bin/env bash
# IR drop on damaged inputs
#
# Usage: tests/ir_drop_bad.sh [place|final]
# Needs the virus power that scripts/power_ratio/run_power_ratio.sh leaves in its build folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-}
work=build/own_checks/ir_drop_bad
failed=0
mkdir -p "$work"
if [ ! -r build/hte/power_sources.toml ]; then
  echo "FAIL cannot read build/hte/power_sources.toml"
  exit 1
fi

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
