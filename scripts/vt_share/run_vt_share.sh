#!/usr/bin/env bash
# SLVT share of the top and its lanes
#
# Usage: scripts/vt_share/run_vt_share.sh [place|final|eco]
# By default the final netlists are counted once both exist, else the placed ones. The eco stage counts the
# ECO'd top (build/hte_eco/7_final.v) with the ECO'd lane (build/hte_lane_eco/7_final.v). VT_TOP_NETLIST
# and VT_LANE_NETLIST replace either.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.v ] && [ -r build/hte_lane/6_final.v ]; then stage=final; else stage=place; fi
fi
case $stage in
  place) top_file=build/hte/5_place.v; lane_file=build/hte_lane/5_place.v ;;
  final) top_file=build/hte/6_final.v; lane_file=build/hte_lane/6_final.v ;;
  eco) top_file=build/hte_eco/7_final.v; lane_file=build/hte_lane_eco/7_final.v ;;
  *) echo "unknown stage $stage"; echo "VT SHARE FAIL"; exit 1 ;;
esac
top=${VT_TOP_NETLIST:-$top_file}
lane=${VT_LANE_NETLIST:-$lane_file}
echo "SLVT share, $stage: top $top, lane $lane"

python3 scripts/vt_share/vt_share.py --top "$top" --lane "$lane"
