#!/usr/bin/env bash
# Cones of the changed registers, with every reused net proved
#
# Usage: scripts/eco/match_cones.sh LIST SYNTHESIZED.v RELEASED.v OUTPUT.tcl WORK_DIR -- CONE_OPTIONS... -- LIBERTY...
# The cones reuse released nets whose values match over random patterns. Each round proves all matches at
# once, and those that differ are rejected for the next round, until every match is proved.
set -uo pipefail
cd "$(dirname "$0")/../.."

list=${1:?register list}
synthesized=${2:?synthesized netlist}
released=${3:?released netlist}
output=${4:?edit file}
work=${5:?work folder}
shift 5
[ "${1:-}" = "--" ] || { echo "error: cone options must follow --"; exit 1; }
shift
options=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  options+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "error: Liberty files must follow a second --"; exit 1; }
shift

mkdir -p "$work"
rejected=$work/rejected.txt
: > "$rejected"
# The proof reports up to 17 differing pairs a round, so a large cone can take many rounds.
for round in $(seq 1 40); do
  echo "match round $round: $(wc -l < "$rejected") matches rejected so far"
  python3 scripts/eco/cones.py "$list" "$synthesized" "$released" "$output" "${options[@]}" \
    --matches "$work/matches.txt" --reject "$rejected" || exit 1
  status=0
  tools/match_check.sh "$list" "$work/matches.txt" "$synthesized" "$released" "$work/proof" "$rejected" "$@" || status=$?
  case $status in
    0)
      echo "match rounds: every reused net proved equal in round $round, $(wc -l < "$rejected") rejected"
      exit 0
      ;;
    1) ;;
    *) echo "match rounds: FAIL, the proof did not end"; exit 1 ;;
  esac
done
echo "match rounds: FAIL, matches still differ after 40 rounds"
exit 1
