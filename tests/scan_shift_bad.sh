#!/usr/bin/env bash
# Scan shift simulation on damaged inputs
#
# Usage: tests/scan_shift_bad.sh [netlist] [chain report], by default the lane's latest.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-$( [ -r build/hte_lane/5_place.v ] && echo build/hte_lane/5_place.v || echo build/hte_lane/4_gpl.v )}
chains=${2:-build/hte_lane/scan_chains.txt}
work=build/checks/scan_shift_bad
failed=0

mkdir -p "$work"
for input in "$netlist" "$chains"; do
  if [ ! -r "$input" ]; then
    echo "FAIL cannot read $input"
    exit 1
  fi
done

# run the shift on the given inputs and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2 design=$3 report=$4
  local log=$work/$name.log
  SHIFT_NETLIST=$design SHIFT_CHAINS=$report CHECK_DIR=$work/$name \
    scripts/scan_shift/run_scan_shift.sh hte_lane > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 3 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case short_report: chain 3 one flop shorter in the report, its last flop left out"
python3 - "$chains" "$work/short_report.txt" <<'EOF'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
start = next(i for i, line in enumerate(lines) if line.startswith("chain 3 "))
end = next(i for i in range(start, len(lines)) if lines[i] == "end")
length = int(re.search(r"length (\d+)", lines[start]).group(1)) - 1
lines[start] = re.sub(r"length \d+ inversions \d+", f"length {length} inversions {length % 2}", lines[start])
del lines[end - 1]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"  chain 3 now length {length}")
EOF
[ $? -eq 0 ] || exit 1
expect_failure short_report "chain 3 .* FAIL" "$netlist" "$work/short_report.txt"

echo "case length_only: chain 4 length changed in the header alone"
sed -E '/^chain 4 /s/length ([0-9]+)/length 1\1/' "$chains" > "$work/length_only.txt"
expect_failure length_only "chain 4 lists [0-9]+ flops for length" "$netlist" "$work/length_only.txt"

echo "case skipped_flop: SI of chain 2's 400th flop taken from its 398th"
python3 - "$netlist" "$chains" "$work/skipped_flop.v" <<'EOF'
import re, sys
netlist, report, output = sys.argv[1:]
lines = open(report).read().splitlines()
start = next(i for i, line in enumerate(lines) if line.startswith("chain 2 "))
source, target = (lines[start + position].replace("\\", "") for position in (398, 400))
text = open(netlist).read()

def instance(name):
    match = re.search(r"\s" + re.escape("\\" + name if re.search(r"[^\w]", name) else name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in {netlist}")
    return match

net = re.search(r"\.QN\(([^)]+)\)", instance(source).group(1)).group(1)
target_match = instance(target)
pins = re.sub(r"\.SI\([^)]+\)", f".SI({net})", target_match.group(1), count=1)
open(output, "w").write(text[:target_match.start(1)] + pins + text[target_match.end(1):])
print(f"  SI of {target} now from {net}, the QN of {source}")
EOF
[ $? -eq 0 ] || exit 1
expect_failure skipped_flop "chain 2 .* FAIL" "$work/skipped_flop.v" "$chains"

echo "case missing_netlist"
expect_failure missing_netlist "cannot read" "$work/no_such.v" "$chains"

if [ $failed -eq 0 ]; then
  echo "scan_shift_bad PASS: the check failed on every damaged input"
else
  echo "scan_shift_bad FAIL"
  exit 1
fi
