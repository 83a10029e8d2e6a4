#!/usr/bin/env bash
# Four-state simulation
#
# Usage: tools/simulate.sh rtl|netlist TOP FILE_LIST LOG
# Compiles and runs at once. A netlist runs with its cells' timing paths and checks off.
set -u

mode=$1
top=$2
file_list=$3
log=$4

options=(sim -f "$file_list" --top "$top" --seed 1 --threads 4 --timescale 1ns/1ps)
if [ "$mode" = netlist ]; then
  options+=(-nospecify)
fi

poppy "${options[@]}" > "$log" 2>&1
