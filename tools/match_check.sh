#!/usr/bin/env bash
# Proof of the cones' matched nets
#
# Usage: tools/match_check.sh LIST MATCHES SYNTHESIZED.v RELEASED.v JOB_DIR REJECTED LIBERTY...
# Both netlists are cut at the listed registers and bring out every matched pair as an output of the same
# name, and eqcheck compares them. Each pair that differs is added to REJECTED by its synthesized net.
# Exit 0 when every pair is proved, 1 when some were rejected, 2 when the proof did not end.
# ECO_TOP and ECO_CLOCKS name the design and its clocks, hte with clk and pclk unless set.
set -uo pipefail
cd "$(dirname "$0")/.."
top=${ECO_TOP:-hte}
clocks=${ECO_CLOCKS:-"'clk', 'pclk'"}

list=${1:?register list}
matches=${2:?matches}
synthesized=${3:?synthesized netlist}
released=${4:?released netlist}
job=${5:?job folder}
rejected=${6:?rejected list}
shift 6

# build the two netlists
rm -rf "$job"
mkdir -p "$job/in"
python3 scripts/eco/match_miter.py "$list" "$matches" "$synthesized" "$released" "$job/in/golden.v" "$job/in/candidate.v" --top "$top" || exit 2

# write the job
libraries=()
for library in "$@"; do
  case $library in
    build/*) cp "$library" "$job/in/" && libraries+=("'in/$(basename "$library")'") ;;
    *) libraries+=("'$library'") ;;
  esac
done
joined=$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$joined|" -e "s|@TOP@|$top|" -e "s|@CLOCKS@|$clocks|" tools/eqcheck/match.yaml > "$job/job.yaml"

# compare the pairs
status=0
(cd "$(realpath "$job")" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
case $status in
  0)
    echo "match check: every matched pair proved equal"
    exit 0
    ;;
  1)
    python3 - "$job/report.json" "$matches" "$rejected" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
pairs = [line.split() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
names = set()
for entry in report["comparison"]["differences"] + report["diagnosis"]["failing"]:
    point = entry["golden"]
    if point.startswith("eco_match_"):
        names.add(pairs[int(point[len("eco_match_"):])][0])
if not names:
    sys.exit("match check: the proof failed on a point that is no matched pair")
with open(sys.argv[3], "a") as handle:
    for name in sorted(names):
        handle.write(name + "\n")
print(f"match check: {len(names)} matched pairs differ and are rejected")
PYTHON
    [ $? -eq 0 ] && exit 1
    exit 2
    ;;
  *)
    grep -E "Verdict" "$job/eqcheck.log"
    echo "match check: the proof did not end (exit $status)"
    exit 2
    ;;
esac
