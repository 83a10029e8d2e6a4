#!/bin/bash
# Floorplan check on damaged inputs

set -u

design=${1:?placed DEF of the lane}
settings=${2:?settings file of the lane}
chains=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/dft/check_floorplan_bad}
check=$root/scripts/check_floorplan.tcl
failed=0

mkdir -p "$work"
for input in "$design" "$settings" ${chains:+"$chains"}; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the check and expect it to fail on the given item
expect_failure() {
  local name=$1 item=$2 def=$3 config=$4
  local log=$work/$name.log
  echo "case $name: expecting FAIL $item"
  CHECK_DESIGN=$def CHECK_SETTINGS=$config CHECK_SCAN_REPORT=$chains \
    timeout 600 openroad -no_init -exit "$check" >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q "^FAIL $item" "$log"; then
    echo "  FAIL the check exited $status without FAIL $item (log $log)"
    failed=1
  else
    grep "^FAIL $item" "$log" | head -2 | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# flip the first mirrored macro to R0
python3 - "$design" "$work/flipped_macro.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
pattern = re.compile(r"(- \S+ fakeram_\w+ .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )FN( ;)", re.S)
match = pattern.search(text, start)
if not match:
    sys.exit("no mirrored macro in " + sys.argv[1])
open(sys.argv[2], "w").write(text[:match.start()] + match.group(1) + "N" + match.group(2) + text[match.end():])
print("  flipped", match.group(1).split()[1])
EOF
[ $? -eq 0 ] || exit 1
expect_failure flipped_macro macro_orientation "$work/flipped_macro.def" "$settings"

# cut a chain by dropping the twentieth SI connection
python3 - "$design" "$work/cut_chain.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
matches = list(re.finditer(r" \( (\S+) SI \)", text[start:]))
if len(matches) < 20:
    sys.exit("fewer than 20 SI connections in " + sys.argv[1])
match = matches[19]
cut = start + match.start()
open(sys.argv[2], "w").write(text[:cut] + text[cut + len(match.group(0)):])
print("  disconnected SI of", match.group(1))
EOF
[ $? -eq 0 ] || exit 1
expect_failure cut_chain scan_chain "$work/cut_chain.def" "$settings"

# route the lane up to M7
high_layer=$work/high_layer.${settings##*.}
sed -E 's/^(export +)?(MAX_ROUTING_LAYER *[:?]?= *).*/\1\2M7/; s/^(set +(::)?(env\()?MAX_ROUTING_LAYER\)? +).*/\1M7/; s/^(set_routing_layers.*-signal +[^ -]+-)[^ ]+/\1M7/' \
  "$settings" >"$high_layer"
expect_failure high_layer routing_layers "$design" "$high_layer"

# leave out the design
expect_failure missing_design check "$work/no_such.def" "$settings"

if [ $failed -ne 0 ]; then
  echo "check_floorplan_bad: FAIL"
  exit 1
fi
echo "check_floorplan_bad: PASS (the check failed on every damaged input)"
