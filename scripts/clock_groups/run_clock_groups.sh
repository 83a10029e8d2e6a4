#!/usr/bin/env bash
# Clock groups and skew of one level
#
# Usage: scripts/clock_groups/run_clock_groups.sh LEVEL DEF [SPEF_SS SPEF_FF]
# LEVEL is hte or hte_lane. Without parasitics the wires are estimated from the placement. CLOCK_GROUPS_LIMIT
# sets the limit in ps (30), CLOCK_GROUPS_PATHS the number of worst setup paths (200), CLOCK_GROUPS_SLACK a
# slack bound in ps that takes every path below it instead, CLOCK_GROUPS_VIEWS the lane's views for the top
# (build/hte_lane/views), CLOCK_GROUPS_SDC the constraints, CLOCK_GROUPS_CORNERS the corners (ss ff), and
# CHECK_DIR the output folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
unset LAYOUT_HOOKS

level=${1:-}
design=${2:-}
work=${CHECK_DIR:-build/own_checks/clock_groups}
corners=${CLOCK_GROUPS_CORNERS:-ss ff}

fail() {
  echo "$1"
  echo "CLOCK GROUPS FAIL ${level:-?}: $1"
  exit 1
}

# Check the inputs
case $level in
  hte | hte_lane) ;;
  *) fail "usage: $0 hte|hte_lane DEF [SPEF_SS SPEF_FF]" ;;
esac
[ -r "$design" ] || fail "cannot read the DEF ($design)"
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  fail "give both SPEF files or neither"
fi
declare -A spef=([ss]=${3:-} [ff]=${4:-})
for corner in $corners; do
  case $corner in
    ss | ff) ;;
    *) fail "unknown corner $corner" ;;
  esac
  if [ -n "${spef[$corner]}" ] && [ ! -r "${spef[$corner]}" ]; then
    fail "cannot read the parasitics of $corner (${spef[$corner]})"
  fi
done
[[ " $corners " == *" ss "* ]] || fail "the pairs are judged at ss, which is not among the corners ($corners)"
export CLOCK_GROUPS_VIEWS=${CLOCK_GROUPS_VIEWS:-build/hte_lane/views}
if [ "$level" = hte ]; then
  for corner in $corners; do
    for view in hte_lane.lef "hte_lane_$corner.lib" "hte_lane_$corner.arrival"; do
      [ -r "$CLOCK_GROUPS_VIEWS/$view" ] || fail "cannot read the lane's view $CLOCK_GROUPS_VIEWS/$view"
    done
  done
fi
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/clock_groups_*.txt "$work"/clock_groups_*.csv "$work"/clock_groups_*.log "$work"/clock_groups.csv
wires="placement estimate"
[ -n "${spef[ss]}" ] && wires="parasitics ${spef[ss]} and ${spef[ff]}"
echo "clock groups of $level: $design, $wires, corners $corners"

# Run one session for each corner
start=$(date +%s)
declare -A session
for corner in $corners; do
  log=$work/clock_groups_$corner.log
  echo "timing $corner (log $log)"
  CLOCK_GROUPS_LEVEL=$level CLOCK_GROUPS_DEF=$design CLOCK_GROUPS_CORNER=$corner CLOCK_GROUPS_SPEF=${spef[$corner]} \
    CLOCK_GROUPS_REPORT=$work/clock_groups_$corner.txt CLOCK_GROUPS_CSV=$work/clock_groups_$corner.csv \
    timeout 1200 openroad -no_splash -exit scripts/clock_groups/clock_groups.tcl > "$log" 2>&1 &
  session[$corner]=$!
done
declare -A status
for corner in $corners; do
  wait "${session[$corner]}"
  status[$corner]=$?
done
failed=0
judged=""
for corner in $corners; do
  log=$work/clock_groups_$corner.log
  echo "$corner:"
  grep -E '^clock groups: ' "$log" | sed 's/^clock groups: /  /'
  case ${status[$corner]} in
    0) ;;
    2) failed=1 ;;
    *)
      grep -m 5 -E '^(FAIL|Error|\[ERROR)' "$log" | sed 's/^/  /'
      fail "the session at $corner stopped (exit ${status[$corner]}, log $log)"
      ;;
  esac
  if [ "$corner" = ss ]; then
    judged=$(grep -E '^clock groups: judgement (PASS|FAIL) ' "$log" | sed -E 's/^clock groups: judgement //')
    [ -n "$judged" ] || fail "no judgement in $log"
    [ "${judged%% *}" = PASS ] || failed=1
    judged=${judged#* }
  fi
  [ -s "$work/clock_groups_$corner.csv" ] || fail "no summary rows from $corner"
done

# Join the summaries
for corner in $corners; do
  if [ -e "$work/clock_groups.csv" ]; then
    tail -n +2 "$work/clock_groups_$corner.csv" >> "$work/clock_groups.csv"
  else
    cp "$work/clock_groups_$corner.csv" "$work/clock_groups.csv"
  fi
done
echo "reports $work/clock_groups_*.txt, summary $work/clock_groups.csv, $(( $(date +%s) - start )) s"

if [ $failed -eq 0 ]; then
  echo "CLOCK GROUPS PASS $level: $judged"
else
  echo "CLOCK GROUPS FAIL $level: $judged"
  exit 1
fi
