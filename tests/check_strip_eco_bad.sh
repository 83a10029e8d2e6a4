#!/usr/bin/env bash
# Strip floorplan check of release 1.2 on damaged inputs
#
# Usage: tests/check_strip_eco_bad.sh
# Damages copies of the ECO'd top's DEF (build/hte_eco/7_final.def) and checks them at the eco stage, with
# the ECO'd lane's DEF and LEF (build/hte_lane_eco).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=build/hte_eco/7_final.def
lane=build/hte_lane_eco/7_final.def
lane_lef=build/hte_lane_eco/views/hte_lane.lef
work=build/own_checks/check_strip_bad_eco
failed=0
mkdir -p "$work"
for input in "$design" "$lane" "$lane_lef"; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the check and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/check_strip/run_check_strip.sh eco > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected" "$log" | head -2 | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# Move one component or pin of a copy of the DEF
move() {
  python3 - "$design" "$@" <<'EOF'
import re, sys
source, section, name, dx, out = sys.argv[1:6]
text = open(source).read()
start = text.index(f"\n{section} ")
pattern = re.compile(r"^\s*- " + re.escape(name) + r" [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
match = pattern.search(text, start)
if not match:
    sys.exit(f"no {name} in {source}")
x = int(match.group(1)) + int(dx)
open(out, "w").write(text[:match.start(1)] + f"{x} {match.group(2)}" + text[match.end(2):])
print(f"  {name} moved {int(dx) / 1000} um east")
EOF
}

echo "case moved_lane: lane 3 of the ECO'd top moved east, widening the channel west of it"
move COMPONENTS u_lane3 8640 "$work/moved_lane.def" || exit 1
expect_failure moved_lane "^FAIL channels" CHECK_DESIGN=$work/moved_lane.def
if ! grep -q "^strip check, eco: top $work/moved_lane.def, lane $lane with $lane_lef$" "$work/moved_lane.log"; then
  echo "  FAIL the eco stage did not read the ECO'd lane's DEF and LEF (log $work/moved_lane.log)"
  failed=1
fi

echo "case moved_clock: clk of the ECO'd top moved off the middle of the south edge"
move PINS clk 48000 "$work/moved_clock.def" || exit 1
expect_failure moved_clock "^FAIL clock_pin" CHECK_DESIGN=$work/moved_clock.def

echo "case missing_design: the ECO'd top's DEF taken away"
expect_failure missing_design "cannot read $work/no_such.def" CHECK_DESIGN=$work/no_such.def

echo "case missing_lane: the ECO'd lane's DEF taken away"
expect_failure missing_lane "cannot read $work/no_such_lane.def" CHECK_LANE_DESIGN=$work/no_such_lane.def

rm -f "$work/moved_lane.def" "$work/moved_clock.def"
if [ $failed -eq 0 ]; then
  echo "check_strip_eco_bad PASS: the check failed on every damaged input"
else
  echo "check_strip_eco_bad FAIL"
  exit 1
fi
