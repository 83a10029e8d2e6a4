#!/usr/bin/env bash
# Top equivalence on damaged inputs
#
# Usage: tests/eqcheck_top_bad.sh [netlist], by default the top's stitched netlist.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/hte/4_gpl.v}
work=build/eq_top/bad
failed=0

mkdir -p "$work"
if [ ! -r "$netlist" ]; then
  echo "FAIL cannot read $netlist"
  exit 1
fi

# run the top's check on the given netlist and expect a non-zero exit
expect_failure() {
  local name=$1 design=$2
  local log=$work/$name.log
  make -o top-gpl eqcheck-top EQCHECK_TOP_NETLIST="$design" EQCHECK_TOP_DIR="$work/$name" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  else
    grep -h -m 2 -E "Verdict|No such file|cannot|Error" "$log" | cut -c1-300 | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case inverted_output: the inverter that drives rel_ipv6 changed to a buffer"
python3 - "$netlist" "$work/inverted_output.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^ (INVx\d+|BUFx\d+)(_ASAP7_75t_\w+) (\S+) \(\.A\([^)]*\),\s*\.Y\(rel_ipv6\)\);", text, re.M)
if not match:
    sys.exit("no inverter or buffer drives rel_ipv6")
cell, flavour, name = match.groups()
other = ("BUFx2" if cell.startswith("INV") else "INVx1") + flavour
text = text[:match.start(1)] + other + text[match.end(2):]
open(sys.argv[2], "w").write(text)
print(f"  {name}: {cell}{flavour} now {other}")
PYTHON
[ $? -eq 0 ] || exit 1
expect_failure inverted_output "$work/inverted_output.v"

echo "case scan_selected: SE of the flop behind rel_ipv6 tied high, so it takes its chain neighbour in function"
python3 - "$netlist" "$work/scan_selected.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
driver = re.search(r"\.A\(([^)]+)\),\s*\.Y\(rel_ipv6\)\);", text)
if not driver:
    sys.exit("no cell drives rel_ipv6")
net = re.escape(driver.group(1))
match = re.search(r"^ \w+ (\S+)\s+\(([^;]*?\.QN?\(" + net + r"\)[^;]*?)\);", text, re.M)
if not match or ".SE(" not in match.group(2):
    sys.exit(f"no scan flop drives {driver.group(1)}")
pins = re.sub(r"\.SE\([^)]+\)", ".SE(1'b1)", match.group(2), count=1)
open(sys.argv[2], "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"  SE of {match.group(1)} now 1'b1")
PYTHON
[ $? -eq 0 ] || exit 1
expect_failure scan_selected "$work/scan_selected.v"

echo "case missing_netlist"
expect_failure missing_netlist "$work/no_such.v"

if [ $failed -eq 0 ]; then
  echo "eqcheck_top_bad PASS: the check failed on every damaged input"
else
  echo "eqcheck_top_bad FAIL"
  exit 1
fi
