#!/usr/bin/env bash
# SLVT share of the top and its lanes
#
# Usage: scripts/vt_share/run_vt_share.sh [place|final]
# By default the final netlists are counted once both exist, else the placed ones. VT_TOP_NETLIST and
# VT_LANE_NETLIST replace either.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.v ] && [ -r build/hte_lane/6_final.v ]; then stage=final; else stage=place; fi
fi
case $stage in
  place) file=5_place.v ;;
  final) file=6_final.v ;;
  *) echo "unknown stage $stage"; echo "VT SHARE FAIL"; exit 1 ;;
esac
top=${VT_TOP_NETLIST:-build/hte/$file}
lane=${VT_LANE_NETLIST:-build/hte_lane/$file}
echo "SLVT share, $stage: top $top, lane $lane"

python3 scripts/vt_share/vt_share.py --top "$top" --lane "$lane"
