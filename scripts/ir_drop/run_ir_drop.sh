#!/usr/bin/env bash
# Static IR drop of the lane and the top at 1.25 times the virus power
#
# Usage: scripts/ir_drop/run_ir_drop.sh [place|final|eco]
# Each level's database is analyzed with the cell power of the flat virus run that
# scripts/power_ratio/run_power_ratio.sh leaves in its build folder (IR_POWER_DIR). By default the routed
# databases are taken once both exist, else the placed ones with their grids. The eco stage analyzes the
# ECO'd top (build/hte_eco/7_final.odb) with the ECO'd lane (build/hte_lane_eco/7_final.odb), at the virus
# power of the power ratio's eco stage, and writes to build/own_checks/ir_drop_eco. The ECOs left the grids
# and bumps as they were, so the top's bump points serve both releases. IR_SOURCES replaces the top's bump points, IR_TOP_DATABASE the
# top's database and CHECK_DIR the build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.odb ] && [ -r build/hte_lane/6_final.odb ]; then stage=final; else stage=place; fi
fi
suffix=$([ "$stage" = eco ] && echo _eco)
work=${CHECK_DIR:-build/own_checks/ir_drop$suffix}
power=${IR_POWER_DIR:-build/own_checks/power_ratio$suffix}
factor=1.25

# Limits at 1.25 times the virus power
# The specification's limits are 0.4% for the lane and 2.0% for the top at the virus power, which is 3% of
# the supply for both together at 1.25 times that power.
lane_limit=0.5
top_limit=2.5
sum_limit=3.0

fail() {
  echo "$1"
  echo "IR DROP FAIL $stage"
  exit 1
}

need() {
  for input in "$@"; do
    [ -r "$input" ] || fail "cannot read $input"
  done
}

case $stage in
  place)
    lane_database=build/hte_lane/5_place.odb
    top_file=build/hte/5_place.odb
    echo "note: the levels are not routed, so their placed databases are analyzed with their grids"
    ;;
  final) lane_database=build/hte_lane/6_final.odb; top_file=build/hte/6_final.odb ;;
  eco) lane_database=build/hte_lane_eco/7_final.odb; top_file=build/hte_eco/7_final.odb ;;
  *) fail "unknown stage $stage" ;;
esac
views=$([ "$stage" = eco ] && echo build/hte_lane_eco/views || echo build/hte_lane/views)
sources=${IR_SOURCES:-build/hte/power_sources.toml}
top_database=${IR_TOP_DATABASE:-$top_file}
need "$lane_database" "$top_database" "$views/hte_lane.lef" "$views/hte_lane_tt.lib" "$sources" \
  "$power/virus_instances.tsv" "$power/virus_levels.tsv" "$power/virus_window.txt"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.png "$work"/*.csv
echo "IR drop, $stage, at $factor times the virus power of cycles $(tr ' ' '-' < "$power/virus_window.txt") from $power"

for level in hte_lane hte; do

  # Analyze the level
  log=$work/$level.log
  level_database=$([ $level = hte ] && echo "$top_database" || echo "$lane_database")
  echo "analyzing $level, $level_database (log $log)"
  start=$(date +%s)
  IR_LEVEL=$level IR_WORK=$work IR_DATABASE=$level_database IR_FACTOR=$factor \
    IR_INSTANCES=$power/virus_instances.tsv IR_LEVELS=$power/virus_levels.tsv IR_SOURCES=$sources \
    IR_LANE_LEF=$views/hte_lane.lef IR_LANE_LIB=$views/hte_lane_tt.lib \
    timeout 1200 tools/layout.sh scripts/ir_drop/ir_drop.tcl "$log"
  status=$?
  grep '^ir: ' "$log" | grep -v 'draws' | sed 's/^ir: /  /'
  echo "  $(( $(date +%s) - start )) s, exit $status"
  [ $status -eq 0 ] || { grep -m 5 -E '^(Error|\[ERROR)' "$log" | sed 's/^/  /'; fail "the analysis of $level did not finish"; }

  # Draw a map of each rail
  limit=$([ $level = hte ] && echo $top_limit || echo $lane_limit)
  resolution=$([ $level = hte ] && echo 1.0 || echo 0.5)
  for net in VDD VSS; do
    python3 scripts/ir_drop/ir_map.py --voltages "$work/${level}_$net.csv" --net $net \
      --full-scale-pct "$limit" --microns-per-pixel $resolution --png "$work/ir_${level}_$net.png" | sed 's/^/  /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot draw the map of $level $net"
  done
done

# Judge each rail
verdict=PASS
summary=()
for net in VDD VSS; do
  drops=()
  for level in hte_lane hte; do
    drop=$(sed -n -E "s/^ir: $level $net worst drop [-0-9.]+ mV, ([-0-9.]+)% .*/\1/p" "$work/$level.log")
    [ -n "$drop" ] || fail "no worst drop of $level $net in $work/$level.log"
    drops+=("$drop")
  done
  line=$(python3 - "$net" "${drops[@]}" "$lane_limit" "$top_limit" "$sum_limit" <<'PYTHON'
import sys
net, lane, top, lane_limit, top_limit, sum_limit = sys.argv[1], *map(float, sys.argv[2:])
missed = [name for name, value, limit in (("lane", lane, lane_limit), ("top", top, top_limit), ("sum", lane + top, sum_limit))
          if value > limit]
print(f"{'MISSED' if missed else 'met'} {net} lane {lane:.3f}% + top {top:.3f}% = {lane + top:.3f}%"
      + (f" (over: {', '.join(missed)})" if missed else ""))
PYTHON
  ) || fail "cannot judge $net"
  echo "  ${line#* }"
  [ "${line%% *}" = met ] || verdict=FAIL
  summary+=("${line#* }")
done

# Check that the grid reaches every lane
# Where no via joins a pin shape of a lane, the analysis joins it to the lane's nearest metal, which the
# sign-off command need not do, so the figures above would rest on a connection that is not drawn.
pins=$(sed -n -E "s/^ir: ([0-9]+) supply pin shapes of blocks, ([0-9]+) not joined by the top's grid$/\1 \2/p" "$work/hte.log")
[ -n "$pins" ] || fail "no check of the lanes' supply pins in $work/hte.log"
read -r shapes open <<< "$pins"
[ "$shapes" -gt 0 ] || fail "no supply pin shapes of lanes found in $work/hte.log"
if [ "$open" -gt 0 ]; then
  echo "  lane supply pins not joined by the top's grid: $open of $shapes shapes"
  verdict=FAIL
  unjoined=", lane supply pins not joined by the top's grid ($open of $shapes shapes)"
else
  echo "  lane supply pins joined by the top's grid: all $shapes shapes"
fi
echo "maps: $(ls "$work"/ir_*.png | tr '\n' ' ')"
echo "IR DROP $verdict $stage at $factor times the virus power: ${summary[0]}, ${summary[1]} (limits lane $lane_limit%, top $top_limit%, sum $sum_limit%)${unjoined:-}"
[ $verdict = PASS ]
