#!/usr/bin/env bash
# Pin windows on good and damaged abstracts
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/lef_windows
failed=0
mkdir -p "$work"
case_lef=tests/cases/lef_windows_block.lef

# expect the windows to fail with the given line
expect_failure() {
  local name=$1 expected=$2 source=$3
  local log=$work/$name.log
  python3 flow/hte_lane/lef_windows.py "$source" "$work/$name.lef" M5 > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the windows were written (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL exit $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 1 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case good: one south and one north pin under a full cover"
if python3 flow/hte_lane/lef_windows.py $case_lef $work/good.lef M5 > $work/good.log 2>&1 \
  && grep -q "M5: 2 pin windows" $work/good.log \
  && grep -q "RECT  1.9320 -0.0230 2.1000 0.1560 ;" <(python3 - $work/good.lef <<'PY'
import sys
text = open(sys.argv[1]).read()
cover = text.split("  OBS")[1].split("LAYER M6")[0]
# Print the window around the south pin as the gap between the pieces that flank it
pieces = [tuple(map(float, line.split()[1:5])) for line in cover.splitlines() if line.strip().startswith("RECT")]
left = max(p[2] for p in pieces if p[1] < 0 and p[2] <= 2.004)
right = min(p[0] for p in pieces if p[1] < 0 and p[0] >= 2.028)
top = min(p[1] for p in pieces if p[0] <= 2.004 and p[2] >= 2.028 and p[1] > 0)
print(f"RECT  {left:.4f} -0.0230 {right:.4f} {top:.4f} ;")
PY
); then
  echo "  ok, window 1.932 to 2.100 um wide of the pin, up to 0.156 um"
else
  echo "  FAIL the good case (log $work/good.log)"
  failed=1
fi

echo "case inner_pin: a signal pin inside the block"
sed 's/RECT  6.996 7.916 7.02 8.0 ;/RECT  6.996 3.916 7.02 4.0 ;/' $case_lef > $work/inner_pin.src.lef
expect_failure inner_pin "pin north_out on M5 .* is on neither the south nor the north edge" $work/inner_pin.src.lef

echo "case no_obs: the cover taken away"
python3 - $case_lef $work/no_obs.src.lef <<'PY'
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"\n  OBS\n.*?\n  END\n", "\n", text, flags=re.S))
PY
expect_failure no_obs "no OBS section" $work/no_obs.src.lef

echo "case no_pins: no signal pin on the layer"
python3 -c "import sys; print(sys.stdin.read().replace('      LAYER M5 ;\n        RECT', '      LAYER M3 ;\n        RECT'), end='')" < $case_lef > $work/no_pins.src.lef
expect_failure no_pins "no signal pin on M5" $work/no_pins.src.lef

if [ $failed -eq 0 ]; then
  echo "lef_windows_bad PASS: the good case opened its windows and every damaged input failed"
else
  echo "lef_windows_bad FAIL"
  exit 1
fi
