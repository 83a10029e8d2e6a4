#!/usr/bin/env bash
# Netlist simulation with a value dump
#
# Usage: tools/simulate_activity.sh FILE_LIST TOP TEST END_NS VCD LOG
# Runs the testbench's run TEST on a netlist with its cells' timing paths and checks off. With VCD "-" no
# dump is written and the run goes to its end. Otherwise every signal is dumped to VCD and the run stops at
# END_NS. Assertions are left out, because the testbench's own runs judge them.
set -u

file_list=$1
top=$2
test=$3
end_ns=$4
vcd=$5
log=$6

options=(sim -f "$file_list" --top "$top" --seed 1 --threads 4 --timescale 1ns/1ps -nospecify --no-assert "+test=$test")
if [ "$vcd" != - ]; then
  options+=(-vcd "$vcd" -timeout "$((end_ns * 1000))")
fi

poppy "${options[@]}" > "$log" 2>&1
