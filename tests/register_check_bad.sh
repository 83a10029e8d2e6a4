#!/usr/bin/env bash
# Changed-register check of the ECO on good and damaged register lists
# Needs the synthesized netlists of release 1.0 and of the patched RTL (make eco-synth top-synth).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/register_check_bad
failed=0
rm -rf "$work"
mkdir -p "$work"
released=build/hte/1_synth.v
changed=build/hte_eco/1_synth.v
libraries=(build/hte_lane/views/hte_lane_ss.lib)
for vt in LVT RVT SLVT; do
  nldm=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    libraries+=("$nldm/asap7sc7p5t_$group.lib.gz")
  done
done
for input in $released $changed eco/registers.txt "${libraries[@]}"; do
  [ -r "$input" ] || { echo "FAIL cannot read $input"; exit 1; }
done

# run the check on a list and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2 list=$3
  local log=$work/$name.log
  tools/register_check.sh $released $changed "$list" "$work/$name" "${libraries[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL exit $status without '$expected' (log $log)"
    failed=1
  else
    grep -m 1 -E -- "$expected" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case good: the project's list"
if tools/register_check.sh $released $changed eco/registers.txt "$work/good" "${libraries[@]}" > "$work/good.log" 2>&1; then
  echo "  ok, $(tail -1 "$work/good.log")"
else
  echo "  FAIL the good list (log $work/good.log)"
  failed=1
fi

echo "case unlisted: the read data bit that carries the ID's revision is left off the list"
grep -v 'apb_rdata\[1\]$' eco/registers.txt > "$work/unlisted.txt"
expect_failure unlisted 'changed but not listed: .*u_regs.apb_rdata\[1\]' "$work/unlisted.txt"

echo "case timers: the timers are left off the list"
grep -v 'u_cam.timer\[' eco/registers.txt > "$work/timers.txt"
expect_failure timers 'changed but not listed: .*u_learn.u_cam.timer' "$work/timers.txt"

echo "case new: a new register is listed as changed"
sed 's/^new u_regs.scale_q/changed u_regs.scale_q/' eco/registers.txt > "$work/new.txt"
expect_failure new 'is new but not listed as new' "$work/new.txt"

echo "case stale: the list names a register that the patched RTL lacks"
{ cat eco/registers.txt; echo "changed u_learn.u_cam.no_such_register[*]"; } > "$work/stale.txt"
expect_failure stale 'match no register' "$work/stale.txt"

if [ $failed -eq 0 ]; then
  echo "REGISTER CHECK TESTS PASS"
else
  echo "REGISTER CHECK TESTS FAIL"
fi
exit $failed
