#!/usr/bin/env bash
# Top ECO list generator on good and damaged sign-off tables and slew reports
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/top_fixes_bad
failed=0
rm -rf "$work"
mkdir -p "$work"
tool=scripts/eco/top_fixes.py
cases=tests/cases/top_fixes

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

# copy the good case and damage one file
damaged() {
  rm -rf "$work/$1"
  cp -r $cases "$work/$1"
}

echo "case good: two hold misses at FF, one endpoint with 0.07 ps, two pins over the slew limit at SS"
if python3 $tool $cases case $work/good.tcl > $work/good.log 2>&1 \
  && grep -q '^  {u_lane3/scan_in\[5\]} -0.003096$' $work/good.tcl \
  && grep -q '^  {u_learn.reply_valid$_DFF_P_/D} -0.001230$' $work/good.tcl \
  && ! grep -q 'reply_address\[124\]' $work/good.tcl \
  && grep -q '^  {_51214_/A} 0.349707$' $work/good.tcl \
  && grep -q '^  {remap88576/B} 0.338748$' $work/good.tcl; then
  echo "  ok, $(cat $work/good.log)"
else
  echo "  FAIL the good case (log $work/good.log, list $work/good.tcl)"
  failed=1
fi

echo "case kept: a run with nothing to mend keeps the list before"
cp $work/good.tcl $work/kept.tcl
damaged later
printf 'slack\tmin\thold\t0\t0.002000\tu_lane3/scan_in[5]\tscan_in[45]\n' > $work/later/timing/func/FF/sta.tsv
grep -v VIOLATED $cases/timing/func/SS/max_slew.rpt > $work/later/timing/func/SS/max_slew.rpt
if python3 $tool $work/later case $work/kept.tcl > $work/kept.log 2>&1 && grep -q 'u_lane3/scan_in\[5\]' $work/kept.tcl \
  && grep -q '_51214_/A' $work/kept.tcl && grep -q '2 hold endpoints, 0 for the small hold step and 2 slew pins, 4 of them kept' $work/kept.log; then
  echo "  ok, $(cat $work/kept.log)"
else
  echo "  FAIL the kept case (log $work/kept.log)"
  failed=1
fi

echo "case margin: with a port margin of 8 ps, a port endpoint at 0.07 ps with room for a hold cell is listed for one, one with 30 ps of room for the small step, one with 20 ps and one from a register are not listed"
damaged margin
printf 'slack\tmax\tsetup\t0\t0.060000\tu_learn.reply_address[124]$_DFF_P_/D\trpl_key[124]\n' >> $work/margin/timing/func/FF/sta.tsv
printf 'slack\tmax\tsetup\t0\t0.030000\tu_learn.reply_address[5]$_DFF_P_/D\trpl_key[5]\n' >> $work/margin/timing/func/FF/sta.tsv
printf 'slack\tmin\thold\t0\t0.002000\tu_learn.reply_address[5]$_DFF_P_/D\trpl_key[5]\n' >> $work/margin/timing/func/FF/sta.tsv
printf 'slack\tmax\tsetup\t0\t0.020000\tu_learn.reply_address[6]$_DFF_P_/D\trpl_key[6]\n' >> $work/margin/timing/func/FF/sta.tsv
printf 'slack\tmin\thold\t0\t0.003000\tu_learn.reply_address[6]$_DFF_P_/D\trpl_key[6]\n' >> $work/margin/timing/func/FF/sta.tsv
printf 'slack\tmin\thold\t0\t0.001000\tu_learn.state[0]$_DFF_P_/D\tu_learn.state[1]$_DFF_P_/CLK\n' >> $work/margin/timing/func/FF/sta.tsv
if python3 $tool $work/margin case $work/margin.tcl 0.008 > $work/margin.log 2>&1 \
  && sed -n '/^set eco_hold {/,/^}/p' $work/margin.tcl | grep -q '^  {u_learn.reply_address\[124\]$_DFF_P_/D} 0.000072$' \
  && sed -n '/^set eco_hold_small {/,/^}/p' $work/margin.tcl | grep -q '^  {u_learn.reply_address\[5\]$_DFF_P_/D} 0.002000$' \
  && ! sed -n '/^set eco_hold {/,/^}/p' $work/margin.tcl | grep -q 'reply_address\[5\]' \
  && ! grep -q 'reply_address\[6\]' $work/margin.tcl && ! grep -q 'state\[0\]' $work/margin.tcl \
  && grep -q '3 port endpoints under the margin of 8.0 ps, 1 of them for the small hold step, 1 left' $work/margin.log \
  && grep -q 'with a port margin of 8.0 ps' $work/margin.tcl; then
  echo "  ok, $(tail -1 $work/margin.log)"
else
  echo "  FAIL the margin case (log $work/margin.log, list $work/margin.tcl)"
  failed=1
fi

echo "case margin kept: a later run keeps the small step's entries, and one that the run lists for a hold cell leaves the small list"
damaged later_small
printf 'slack\tmax\tsetup\t0\t0.060000\tu_learn.reply_address[5]$_DFF_P_/D\trpl_key[5]\n' >> $work/later_small/timing/func/FF/sta.tsv
printf 'slack\tmin\thold\t0\t0.001000\tu_learn.reply_address[5]$_DFF_P_/D\trpl_key[5]\n' >> $work/later_small/timing/func/FF/sta.tsv
cp $work/margin.tcl $work/margin_kept.tcl
cp $work/margin.tcl $work/margin_moved.tcl
if python3 $tool $cases case $work/margin_kept.tcl 0.008 > $work/margin_kept.log 2>&1 \
  && sed -n '/^set eco_hold_small {/,/^}/p' $work/margin_kept.tcl | grep -q 'reply_address\[5\]' \
  && python3 $tool $work/later_small case $work/margin_moved.tcl 0.008 > $work/margin_moved.log 2>&1 \
  && sed -n '/^set eco_hold {/,/^}/p' $work/margin_moved.tcl | grep -q 'reply_address\[5\]' \
  && ! sed -n '/^set eco_hold_small {/,/^}/p' $work/margin_moved.tcl | grep -q 'reply_address\[5\]'; then
  echo "  ok, $(tail -1 $work/margin_moved.log)"
else
  echo "  FAIL the margin kept case (logs $work/margin_kept.log, $work/margin_moved.log)"
  failed=1
fi

echo "case damaged: a port margin with no setup rows to judge it by"
damaged nosetup
grep -v setup $cases/timing/func/FF/sta.tsv > $work/nosetup/timing/func/FF/sta.tsv
run_margin() { python3 $tool "$1" case "$work/$2.tcl" "$3"; }
log=$work/nosetup.log
if run_margin $work/nosetup nosetup 0.008 > $log 2>&1; then
  echo "  FAIL the generator passed (log $log)"
  failed=1
elif grep -q "no setup slack rows" $log; then
  echo "  $(grep -m 1 'no setup slack rows' $log), ok"
else
  echo "  FAIL without 'no setup slack rows' (log $log)"
  failed=1
fi

echo "case damaged: a port margin that can't be read"
log=$work/badmargin.log
if run_margin $cases badmargin 8ps > $log 2>&1; then
  echo "  FAIL the generator passed (log $log)"
  failed=1
elif grep -q "can't read the port margin" $log; then
  echo "  $(grep -m 1 "can't read the port margin" $log), ok"
else
  echo "  FAIL without the margin message (log $log)"
  failed=1
fi

echo "case damaged: no timing tables"
mkdir -p $work/empty
expect_failure empty "no timing table" $work/empty

echo "case damaged: a hold row cut short"
damaged short
printf 'slack\tmin\thold\t0\t-0.001\n' >> $work/short/timing/func/FF/sta.tsv
expect_failure short "can't read" $work/short

echo "case damaged: a table without hold rows"
damaged nohold
grep -v 'hold' $cases/timing/func/SS/sta.tsv > $work/nohold/timing/func/SS/sta.tsv
printf 'sdc\tcreate_clock\n' >> $work/nohold/timing/func/SS/sta.tsv
expect_failure nohold "no hold slack rows" $work/nohold

echo "case damaged: a slew report missing"
damaged noslew
rm $work/noslew/timing/func/SS/max_slew.rpt
expect_failure noslew "no slew report" $work/noslew

echo "case damaged: a slew line that can't be read"
damaged badslew
printf '_51214_/A 0.32 (VIOLATED)\n' >> $work/badslew/timing/func/SS/max_slew.rpt
expect_failure badslew "can't read .*max_slew.rpt" $work/badslew

if [ $failed -ne 0 ]; then
  echo "TOP FIXES TEST FAIL"
  exit 1
fi
echo "TOP FIXES TEST PASS"
