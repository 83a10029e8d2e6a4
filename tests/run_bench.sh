#!/usr/bin/env bash
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

build=build/bench
period=${PERIOD_NS:-1.0}
mkdir -p "$build"

# runs named on the command line, else all of them
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload virus learn limits ecc cpu reset_core reset_apb glean_bus "random +seed=1" "random +seed=2" model)
fi

files=(rtl/hte_pkg.sv rtl/common/*.sv rtl/lane/hte_lane_pkg.sv)
for file in rtl/lane/*.sv rtl/top/*.sv; do
  case "$file" in
    */hte_lane_pkg.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(tb/models/*.sv tb/hte_ref_pkg.sv tb/hte_tb.sv)

if [ -n "${SKIP_BUILD:-}" ] && [ -x "$build/obj/hte_tb" ]; then echo "using the last build"; else
echo "building the bench"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 ${VERILATOR_EXTRA:-} \
    --top-module hte_tb -Mdir "$build/obj" -o hte_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/hte_tb" +test=$run +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -z "$result" ] && result="no result"
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-18s %-11s %6.2f s  %s\n' "$run" "$result" "$seconds" "$figures"
  if [ "$result" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
  fi
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
