#!/usr/bin/env bash
# Equivalence of a layout netlist with a synthesized one
#
# Usage: tools/netlist_equiv.sh SYNTHESIZED.v LAYOUT.v JOB_DIR LIBERTY...
# Registers are paired by name. scan_en is held at 0, and scan_out is taken off both netlists, since only
# the layout's drives it. The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
# ECO_TOP and ECO_CLOCKS name the design and its clocks, hte with clk and pclk unless set.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${ECO_TOP:-hte}
clocks=${ECO_CLOCKS:-"'clk', 'pclk'"}

golden=${1:?synthesized netlist}
candidate=${2:?layout netlist}
job=${3:?job folder}
shift 3
[ $# -gt 0 ] || { echo "error: no Liberty file given"; exit 1; }

# take scan_out off both netlists
rm -rf "$job"
mkdir -p "$job/in"
python3 scripts/eco/drop_port.py "$golden" scan_out "$job/in/golden.v" --top "$top"
python3 scripts/eco/drop_port.py "$candidate" scan_out "$job/in/candidate.v" --top "$top"

# write the job
libraries=()
for library in "$@"; do
  case $library in
    build/*) cp "$library" "$job/in/" && libraries+=("'in/$(basename "$library")'") ;;
    *) libraries+=("'$library'") ;;
  esac
done
joined=$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$joined|" -e "s|@TOP@|$top|" -e "s|@CLOCKS@|$clocks|" tools/eqcheck/netlist.yaml > "$job/job.yaml"

# prove them equal
cd "$(realpath "$job")"
echo "netlist equivalence: eqcheck in $job"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log || true
if [ $status -eq 1 ]; then
  differ=$(sed -n 's/.*points that differ[^:]*: //p' eqcheck.log | head -1)
  echo "netlist equivalence: points that differ: ${differ:-see $job/eqcheck.log}"
fi
if [ $status -ne 0 ]; then
  echo "netlist equivalence: FAIL (eqcheck exit $status)"
  exit 1
fi
echo "equal" > passed
echo "netlist equivalence: PASS"
