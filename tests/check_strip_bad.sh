#!/usr/bin/env bash
# Strip floorplan check on damaged inputs
#
# Usage: tests/check_strip_bad.sh [place|final], by default the stage that scripts/check_strip takes.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.def ] && [ -r build/hte_lane/6_final.def ]; then stage=final; else stage=place; fi
fi
case $stage in
  final) design=build/hte/6_final.def ;;
  *) design=build/hte/5_place.def ;;
esac
work=build/own_checks/check_strip_bad
failed=0
mkdir -p "$work"
if [ ! -r "$design" ]; then
  echo "FAIL cannot read $design"
  exit 1
fi

# run the check and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env "$@" CHECK_DIR=$work/$name scripts/check_strip/run_check_strip.sh "$stage" > "$log" 2>&1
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

# Damage a copy of the top's DEF
# Each case moves one component or pin of the copy, given by name or by the first standard cell.
damage() {
  python3 - "$design" "$@" <<'EOF'
import re, sys
source, case, out = sys.argv[1:4]
text = open(source).read()
components = text.index("\nCOMPONENTS ")
pins = text.index("\nPINS ")

def location(name, start):
    pattern = re.compile(r"^\s*- " + re.escape(name) + r" [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = pattern.search(text, start)
    if not match:
        sys.exit(f"no {name} in {source}")
    return match

def move(match, x, y):
    return text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]

if case == "moved_lane":
    match = location("u_lane3", components)
    x, y = int(match.group(1)), int(match.group(2))
    text = move(match, x + 8640, y)
    print("  u_lane3 moved 8.64 um east")
elif case == "cell_in_channel":
    lane = location("u_lane1", components)
    cell = re.compile(r"^\s*- (\S+) ([A-Z]\w*_ASAP7_75t_\w+) [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = None
    for candidate in cell.finditer(text, components, pins):
        if not candidate.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            match = candidate
            break
    if not match:
        sys.exit(f"no placed standard cell in {source}")
    x = (int(lane.group(1)) - 2160) // 54 * 54
    y = int(lane.group(2)) + 10 * 270
    text = text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]
    print(f"  {match.group(1)} moved into the channel west of u_lane1, at x {x / 1000} um")
elif case == "moved_clock":
    match = location("clk", pins)
    x, y = int(match.group(1)), int(match.group(2))
    text = move(match, x + 48000, y)
    print("  clk moved 48 um east")
open(out, "w").write(text)
EOF
}

echo "case moved_lane: lane 3 moved east, widening the channel west of it"
damage moved_lane "$work/moved_lane.def" || exit 1
expect_failure moved_lane "^FAIL channels" CHECK_DESIGN=$work/moved_lane.def

echo "case cell_in_channel: a standard cell moved into the channel between lanes 0 and 1"
damage cell_in_channel "$work/cell_in_channel.def" || exit 1
expect_failure cell_in_channel "^FAIL channel_cells" CHECK_DESIGN=$work/cell_in_channel.def

echo "case moved_clock: clk moved off the middle of the south edge"
damage moved_clock "$work/moved_clock.def" || exit 1
expect_failure moved_clock "^FAIL clock_pin" CHECK_DESIGN=$work/moved_clock.def

echo "case high_layers: a copy of the top's settings routing up to M8"
sed -E 's/(set_routing_layers.*-signal +[^ -]+-)[^ ]+/\1M8/' flow/hte/settings.tcl > "$work/high_layers.tcl"
grep -q -- '-signal M2-M8' "$work/high_layers.tcl" || { echo "  FAIL cannot raise the layers"; exit 1; }
expect_failure high_layers "^FAIL routing_layers" CHECK_SETTINGS=$work/high_layers.tcl

echo "case missing_lane: the lane's DEF taken away"
expect_failure missing_lane "cannot read $work/no_such.def" CHECK_LANE_DESIGN=$work/no_such.def

for case in moved_lane cell_in_channel moved_clock; do
  rm -f "$work/$case.def"
done
if [ $failed -eq 0 ]; then
  echo "check_strip_bad PASS: the check failed on every damaged input"
else
  echo "check_strip_bad FAIL"
  exit 1
fi
