#!/usr/bin/env bash
# Changed registers of an ECO
#
# Usage: tools/register_check.sh RELEASED.v CHANGED.v LIST JOB_DIR LIBERTY...
# Both synthesized netlists are cut at the registers that LIST names, and eqcheck must then prove every
# other register's next state and every output equal, register by register. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder with its inputs one folder below.
# ECO_TOP and ECO_CLOCKS name the design and its clocks, hte with clk and pclk unless set.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${ECO_TOP:-hte}
clocks=${ECO_CLOCKS:-"'clk', 'pclk'"}

released=${1:?released netlist}
changed=${2:?changed netlist}
list=${3:?register list}
job=${4:?job folder}
shift 4
[ $# -gt 0 ] || { echo "error: no Liberty file given"; exit 1; }

# cut both netlists at the listed registers
rm -rf "$job"
mkdir -p "$job/in"
python3 scripts/eco/cut_registers.py "$list" "$released" "$changed" "$job/in/golden.v" "$job/in/candidate.v" --top "$top"

# write the job
libraries=()
for library in "$@"; do
  case $library in
    build/*) cp "$library" "$job/in/" && libraries+=("'in/$(basename "$library")'") ;;
    *) libraries+=("'$library'") ;;
  esac
done
joined=$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$joined|" -e "s|@TOP@|$top|" -e "s|@CLOCKS@|$clocks|" tools/eqcheck/registers.yaml > "$job/job.yaml"

# prove the rest equal
cd "$(realpath "$job")"
echo "register check: eqcheck in $job"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log || true
if [ $status -eq 1 ]; then
  differ=$(sed -n 's/.*points that differ[^:]*: //p' eqcheck.log | head -1)
  echo "register check: changed but not listed: ${differ:-see $job/eqcheck.log}"
fi
if [ $status -ne 0 ]; then
  echo "register check: FAIL, a register that $list does not name has changed, or the proof did not end (eqcheck exit $status)"
  exit 1
fi
echo "only the listed registers differ" > passed
echo "register check: PASS, only the listed registers differ"
