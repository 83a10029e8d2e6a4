#!/usr/bin/env bash
# Abutted-port check on good and damaged inputs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/abutted_ports_bad
failed=0
mkdir -p "$work"
check=scripts/abutted_ports/abutted_ports.py
design=tests/cases/abutted_ports_top.def
abstract=tests/cases/lef_windows_block.lef
netlist=tests/cases/abutted_ports_lane.v

# run the check and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  python3 $check "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log" || ! grep -q '^ABUTTED PORTS FAIL' "$log"; then
    echo "  FAIL exit $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 1 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case good: two ports on their lane pins, each buffered inside the lane"
if python3 $check $design $abstract $netlist > $work/good.log 2>&1 && grep -q "2 ports joined .* 0 problems" $work/good.log; then
  echo "  ok, $(grep -m 1 'abutted ports:' $work/good.log)"
else
  echo "  FAIL the good case (log $work/good.log)"
  failed=1
fi

echo "case shifted: a port moved one track off its lane pin"
sed 's/+ FIXED ( 8008 9958 ) N ;/+ FIXED ( 8056 9958 ) N ;/' $design > $work/shifted.def
expect_failure shifted "req0_ready: its M5 shape does not overlap u_lane0/north_out" $work/shifted.def $abstract $netlist

echo "case gate: the lane meets its output pin with a gate"
sed 's/HB1xp67_ASAP7_75t_R output2/AND2x2_ASAP7_75t_R output2/' $netlist > $work/gate.v
expect_failure gate "the lane meets north_out with AND2x2_ASAP7_75t_R" $design $abstract $work/gate.v

echo "case two_pins: a port net that reaches two lane pins"
sed 's/( PIN req0_ready ) ( u_lane0 north_out )/( PIN req0_ready ) ( u_lane0 north_out ) ( u_lane0 south_in )/' $design > $work/two_pins.def
expect_failure two_pins "net req0_ready joins 1 ports and 2 lane pins" $work/two_pins.def $abstract $netlist

echo "case no_lane: the lane taken out of the layout"
sed '/u_lane0 hte_lane/d' $design > $work/no_lane.def
expect_failure no_lane "no hte_lane instance" $work/no_lane.def $abstract $netlist

echo "case missing: a netlist that is not there"
expect_failure missing "cannot read $work/no_such.v" $design $abstract $work/no_such.v

if [ $failed -eq 0 ]; then
  echo "abutted_ports_bad PASS: the good case passed and every damaged input failed"
else
  echo "abutted_ports_bad FAIL"
  exit 1
fi
