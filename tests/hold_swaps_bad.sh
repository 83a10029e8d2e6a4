#!/usr/bin/env bash
# Hold ECO list generator on good and damaged sign-off tables
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/hold_swaps_bad
failed=0
rm -rf "$work"
mkdir -p "$work"
tool=scripts/eco/hold_swaps.py
cases=tests/cases/hold_swaps

# run the generator on a run folder and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2 run=$3
  local log=$work/$name.log
  python3 $tool "$run" case "$work/$name.tcl" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the generator passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL exit $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 1 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case good: two launch flops miss hold in two tables, a third flop has 4 ps"
if python3 $tool $cases case $work/good.tcl > $work/good.log 2>&1 \
  && grep -q '^  {purge_key\[107\]$_DFF_P_} -0.001607$' $work/good.tcl \
  && grep -q '^  {purge_key\[134\]$_DFF_P_} -0.000330$' $work/good.tcl \
  && ! grep -q 'purge_key\[108\]' $work/good.tcl; then
  echo "  ok, $(cat $work/good.log)"
else
  echo "  FAIL the good case (log $work/good.log, list $work/good.tcl)"
  failed=1
fi

echo "case kept: a second run keeps the flops of the list before"
cp $work/good.tcl $work/kept.tcl
mkdir -p $work/later/timing/func/FF
printf 'slack\tmin\thold\t0\t0.002000\tu_glean.g_entry[0].stored[106]$_DFF_P_/SI\tpurge_key[107]$_DFF_P_/QN\n' > $work/later/timing/func/FF/sta.tsv
if python3 $tool $work/later case $work/kept.tcl > $work/kept.log 2>&1 && grep -q 'purge_key\[107\]' $work/kept.tcl \
  && grep -q '2 launch flops, 2 of them kept' $work/kept.log; then
  echo "  ok, $(cat $work/kept.log)"
else
  echo "  FAIL the kept case (log $work/kept.log)"
  failed=1
fi

echo "case damaged: no timing tables"
mkdir -p $work/empty
expect_failure empty "no timing table" $work/empty

echo "case damaged: a hold row cut short"
mkdir -p $work/short/timing/func/FF
printf 'slack\tmin\thold\t0\t-0.001\n' > $work/short/timing/func/FF/sta.tsv
expect_failure short "can't read" $work/short

echo "case damaged: a table without hold rows"
mkdir -p $work/nohold/timing/func/FF
grep -v 'hold' $cases/timing/func/FF/sta.tsv > $work/nohold/timing/func/FF/sta.tsv
expect_failure nohold "no hold slack rows" $work/nohold

echo "case damaged: a hold miss from a port"
mkdir -p $work/port/timing/func/FF
printf 'slack\tmin\thold\t0\t-0.001\ts0_request[3]$_DFF_P_/D\treq_key[3]\n' > $work/port/timing/func/FF/sta.tsv
expect_failure port "from the port req_key" $work/port

if [ $failed -ne 0 ]; then
  echo "HOLD SWAPS TEST FAIL"
  exit 1
fi
echo "HOLD SWAPS TEST PASS"
