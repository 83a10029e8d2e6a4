#!/usr/bin/env bash
# Standard-cell power of the virus against the sustained workload
#
# Usage: scripts/power_ratio/run_power_ratio.sh [place|final|eco]
# Both bench runs are simulated on the level netlists of the stage, the top's with the lane's in every lane
# instance. The activity of a window of each run is dumped and the power is computed at TT from it. The eco
# stage is the final stage of release 1.2: the ECO'd levels' sign-off runs (build/signoff/hte_eco and
# build/signoff/hte_lane_eco), simulated with the patched package and testbench of build/eco/src, and its results go to
# build/own_checks/power_ratio_eco. SOURCE_DIR replaces the folder that holds rtl/ and tb/.
# POWER_WINDOW_VIRUS and POWER_WINDOW_WORKLOAD ("BEGIN END" in ns) replace the windows that are found from
# the runs' own progress lines, CHECK_DIR the build folder, and POWER_JUDGE_ONLY=1 judges the power files
# already in the build folder. POWER_TESTBENCH and POWER_REFERENCE replace the testbench and its reference
# model.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

stage=${1:-}
if [ -z "$stage" ]; then
  if [ -r build/hte/6_final.v ] && [ -r build/hte_lane/6_final.v ]; then stage=final; else stage=place; fi
fi
work=${CHECK_DIR:-build/own_checks/power_ratio$([ "$stage" = eco ] && echo _eco)}
minimum_ratio=1.1
window_cycles=2000
runs=(virus workload)

fail() {
  echo "$1"
  echo "POWER RATIO FAIL $stage"
  exit 1
}

need() {
  for input in "$@"; do
    [ -r "$input" ] || fail "cannot read $input"
  done
}

mkdir -p "$work" || fail "cannot make $work"

if [ "${POWER_JUDGE_ONLY:-0}" != 1 ]; then
  rm -f "$work"/*_cells.txt "$work"/*_bench.txt "$work"/*_window.txt "$work"/virus_levels.tsv

  # Take a copy of the netlists
  # The copies keep the simulation, the parasitics and the power on one netlist while the flow runs on. The
  # final stage takes the netlists that the sign-off runs wrote beside their parasitics.
  case $stage in
    place) top_netlist=build/hte/5_place.v; lane_netlist=build/hte_lane/5_place.v ;;
    final) top_netlist=build/signoff/hte/layout/final.v; lane_netlist=build/signoff/hte_lane/layout/final.v ;;
    eco) top_netlist=build/signoff/hte_eco/layout/final.v; lane_netlist=build/signoff/hte_lane_eco/layout/final.v ;;
    *) fail "unknown stage $stage" ;;
  esac
  sources=${SOURCE_DIR:-$([ "$stage" = eco ] && echo build/eco/src)}
  sources=${sources:+${sources%/}/}
  package=${sources}rtl/hte_pkg.sv
  memory=${sources}tb/models/fakeram_256x128.sv
  testbench=${POWER_TESTBENCH:-${sources}tb/hte_tb.sv}
  reference=${POWER_REFERENCE:-${sources}tb/hte_ref_pkg.sv}
  need "$top_netlist" "$lane_netlist" "$package" "$reference" "$testbench" "$memory"
  cp "$top_netlist" "$work/hte.v" && cp "$lane_netlist" "$work/hte_lane.v" || fail "cannot copy the netlists"
  echo "power ratio, $stage: top $top_netlist, lane $lane_netlist, testbench $testbench"

  # Find the parasitics
  if [ "$stage" = place ]; then
    views=build/hte_lane/views
    need build/hte/5_place.odb build/hte_lane/5_place.odb "$views/hte_lane.lef" "$views/hte_lane_tt.lib"
    for level in hte_lane hte; do
      echo "estimating the parasitics of $level from build/$level/5_place.odb"
      FLAT_CORNERS=tt FLAT_LEVEL=$level FLAT_DATABASE=build/$level/5_place.odb FLAT_SPEF=$work/$level.spef \
        FLAT_LANE_LEF=$views/hte_lane.lef FLAT_LANE_LIB_TT=$views/hte_lane_tt.lib \
        timeout 600 tools/layout.sh scripts/flat_timing/estimate_parasitics.tcl "$work/parasitics_$level.log" ||
        fail "the estimate of $level failed (log $work/parasitics_$level.log)"
    done
    top_spef=$work/hte.spef
    lane_spef=$work/hte_lane.spef
  else
    top_spef=${POWER_TOP_SPEF:-build/signoff/$([ "$stage" = eco ] && echo hte_eco || echo hte)/parasitics/TT.spef}
    lane_spef=${POWER_LANE_SPEF:-build/signoff/$([ "$stage" = eco ] && echo hte_lane_eco || echo hte_lane)/parasitics/TT.spef}
  fi
  need "$top_spef" "$lane_spef"

  # Copy the kit's cell models for every threshold voltage
  # The kit has RVT models only, and the LVT and SLVT cells share their function. Flop and latch outputs
  # get 50 ps, so that a flop behind a clock gate, clocked a few delta cycles late, never takes the new
  # value of a flop before it.
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  need "$kit/empty.v"
  {
    cat "$kit"/asap7sc7p5t_*.v "$kit/empty.v"
    for flavour in L SL; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit"/asap7sc7p5t_*.v "$kit/empty.v" |
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
    done
  } | sed -E 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.05 (\2, int_fwire_\3);/' > "$work/cells.v" ||
    fail "cannot write the cell models"
  printf '%s\n' "$work/cells.v" "$memory" "$work/hte_lane.v" "$work/hte.v" \
    "$package" "$reference" "$testbench" > "$work/files.f"

  for run in "${runs[@]}"; do

    # Run the bench to its end
    log=$work/${run}_bench.log
    echo "simulating +test=$run on the netlists (log $log)"
    start=$(date +%s)
    timeout 1200 tools/simulate_activity.sh "$work/files.f" hte_tb "$run" 0 - "$log"
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    echo "  ${verdict:-no verdict}, exit $status, $(( $(date +%s) - start )) s"
    grep '^FIGURE' "$log" | sed 's/^/  /'
    echo "${verdict:-no verdict} exit $status" > "$work/${run}_bench.txt"

    # Choose the window
    # The virus is measured from 200 cycles after every lane reaches the packet rate, the workload from
    # 100 cycles into its measuring phase.
    variable=POWER_WINDOW_${run^^}
    if [ -n "${!variable:-}" ]; then
      read -r begin end <<< "${!variable}"
      echo "  window $begin to $end ns from $variable"
    else
      case $run in
        virus) marker='virus: every lane at the packet rate'; offset=200 ;;
        workload) marker='workload: .*measuring'; offset=100 ;;
      esac
      start_cycle=$(grep -m 1 -E "^\[[0-9]+\] .*$marker" "$log" | sed -E 's/^\[([0-9]+)\].*/\1/')
      [ -n "$start_cycle" ] || fail "no line '$marker' in $log, so no window for the $run activity"
      begin=$((start_cycle + offset))
      end=$((begin + window_cycles))
      last_cycle=$(grep -E '^\[[0-9]+\]' "$log" | tail -1 | sed -E 's/^\[([0-9]+)\].*/\1/')
      [ "$end" -le "$last_cycle" ] || fail "the $run run ended at cycle $last_cycle, before the window's end at $end"
      echo "  window $begin to $end ns, $window_cycles cycles from the line '$marker'"
    fi
    echo "$begin $end" > "$work/${run}_window.txt"

    # Dump the window's activity
    vcd=$work/$run.vcd
    rm -f "$vcd"
    echo "dumping +test=$run to $end ns into $vcd"
    start=$(date +%s)
    timeout 1200 tools/simulate_activity.sh "$work/files.f" hte_tb "$run" "$end" "$vcd" "$work/${run}_dump.log"
    last=$(tail -c 20000000 "$vcd" 2>/dev/null | grep -a -E '^#[0-9]+' | tail -1 | tr -d '#')
    [ -n "$last" ] && [ "$last" -ge $(( (end - 1) * 1000 )) ] ||
      fail "the dump of $run stops at ${last:-no time} ps, before $end ns (log $work/${run}_dump.log)"
    echo "  $(du -h "$vcd" | cut -f1) in $(( $(date +%s) - start )) s"
  done

  # Compute the power of each run
  # A session reads one window, so each run gets its own. Beside a whole sign-off run of the top, the virus
  # session ran past 900 s and the workload session took 897 s (top-eco-e), so each gets 2400 s.
  for run in "${runs[@]}"; do
    read -r begin end < "$work/${run}_window.txt"
    log=$work/${run}_power.log
    echo "computing the power of $run at TT (log $log)"
    POWER_WORK=$work POWER_RUNS=$run POWER_BEGIN_NS=$begin POWER_END_NS=$end \
      POWER_TOP_NETLIST=$work/hte.v POWER_LANE_NETLIST=$work/hte_lane.v POWER_TOP_SPEF=$top_spef POWER_LANE_SPEF=$lane_spef \
      timeout 2400 tools/layout.sh scripts/power_ratio/power.tcl "$log" || {
        grep -E '^power: |^Error' "$log" | tail -5
        fail "the power session of $run failed"
      }
    grep '^power: ' "$log" | sed 's/^power: /  /'
  done
  # Drop the dumps, whose activity now stands in the power files
  rm -f "$work"/*.vcd
fi

# Judge the ratio
for run in "${runs[@]}"; do
  need "$work/${run}_cells.txt" "$work/${run}_bench.txt" "$work/${run}_window.txt"
done
virus=$(cat "$work/virus_cells.txt")
workload=$(cat "$work/workload_cells.txt")
ratio=$(python3 -c "import sys; v, w = map(float, sys.argv[1:]); print(f'{v / w:.3f}' if w > 0 else 'none')" "$virus" "$workload") ||
  fail "cannot read the power files"
summary=$(python3 -c "import sys; v, w = map(float, sys.argv[1:]); print(f'virus {v * 1e3:.3f} mW, workload {w * 1e3:.3f} mW')" "$virus" "$workload")
problems=()
for run in "${runs[@]}"; do
  grep -q '^BENCH PASS exit 0' "$work/${run}_bench.txt" || problems+=("the $run run did not pass ($(cat "$work/${run}_bench.txt"))")
done
if [ "$ratio" = none ] || ! python3 -c "import sys; sys.exit(0 if float(sys.argv[1]) >= float(sys.argv[2]) else 1)" "$ratio" "$minimum_ratio"; then
  problems+=("ratio below $minimum_ratio")
fi
echo "standard-cell power at TT: $summary, windows virus $(cat "$work/virus_window.txt") ns, workload $(cat "$work/workload_window.txt") ns"
if [ ${#problems[@]} -eq 0 ]; then
  echo "POWER RATIO PASS $stage: $ratio (limit $minimum_ratio)"
else
  printf '%s\n' "${problems[@]}"
  echo "POWER RATIO FAIL $stage: $ratio (limit $minimum_ratio)"
  exit 1
fi
