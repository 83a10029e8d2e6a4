#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
#
# Usage: scripts/scan_shift/run_scan_shift.sh hte_lane|hte
# SHIFT_NETLIST and SHIFT_CHAINS override the level's placed netlist and chain report, SHIFT_LANE_NETLIST and
# SHIFT_LANE_CHAINS the lane's under the top, and CHECK_DIR the build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:?level, hte_lane or hte}
work=${CHECK_DIR:-build/checks/scan_shift_$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# take the placed netlist of a level unless it is older than the chain report
latest_netlist() {
  if [ -r "build/$1/5_place.v" ] && ! [ "build/$1/5_place.v" -ot "build/$1/scan_chains.txt" ]; then
    echo "build/$1/5_place.v"
  else
    echo "build/$1/4_gpl.v"
  fi
}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL $level"
  exit 1
}

case $level in
  hte_lane) ;;
  hte)
    lane_netlist=${SHIFT_LANE_NETLIST:-$(latest_netlist hte_lane)}
    lane_chains=${SHIFT_LANE_CHAINS:-build/hte_lane/scan_chains.txt}
    ;;
  *) fail "unknown level $level" ;;
esac
netlist=${SHIFT_NETLIST:-$(latest_netlist "$level")}
chains=${SHIFT_CHAINS:-build/$level/scan_chains.txt}
for input in "$netlist" "$chains" ${lane_netlist:+"$lane_netlist" "$lane_chains"} tb/models/fakeram_256x128.sv; do
  [ -r "$input" ] || fail "cannot read $input"
done
[ -d "$kit" ] || fail "no cell models in $kit"
mkdir -p "$work"
echo "scan shift of $level: $netlist with $chains${lane_netlist:+, lanes $lane_netlist with $lane_chains}"

# Copy the kit's cell models for every threshold voltage
# The kit has RVT models only, the other flavours share their function. Every flop and latch output gets
# 50 ps, because with zero delays a flop behind a clock gate is clocked a few delta cycles late and takes
# the new value of its neighbour.
cells=$work/cells.v
{
  cat "$kit"/asap7sc7p5t_*.v "$kit/empty.v"
  for flavour in L SL; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit"/asap7sc7p5t_*.v "$kit/empty.v" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
  done
} | sed -E 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.05 (\2, int_fwire_\3);/' > "$cells" ||
  fail "cannot write the cell models"
echo "cell models: $(grep -c '^module' "$cells") cells, $(grep -c 'buf #0.05' "$cells") flop and latch outputs delayed"

# Write the testbench
testbench=$work/scan_shift_tb.sv
python3 scripts/scan_shift/make_shift_tb.py --netlist "$netlist" --top "$level" --chains "$chains" \
  ${lane_chains:+--lane-chains "$lane_chains"} --testbench "$testbench" --chain-list "$work/chains.txt" \
  --trace "$work/trace.txt" || fail "cannot write the testbench"

# Simulate
{
  echo "$cells"
  echo tb/models/fakeram_256x128.sv
  [ -n "${lane_netlist:-}" ] && echo "$lane_netlist"
  echo "$netlist"
  echo "$testbench"
} > "$work/files.f"
rm -f "$work/trace.txt"
log=$work/simulation.log
echo "simulating, log $log"
start=$(date +%s)
timeout 1200 tools/simulate.sh netlist scan_shift_tb "$work/files.f" "$log"
status=$?
grep -v -i 'warning' "$log" | tail -20
echo "simulation took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulator exited $status"
grep -q '^SHIFT DONE' "$log" || fail "the simulation did not finish the shift"

# Compare the trace with the report
python3 scripts/scan_shift/check_shift.py --chain-list "$work/chains.txt" --trace "$work/trace.txt" --level "$level"
