#!/usr/bin/env bash
# Digest comparison on good and damaged inputs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/own_checks/digests_eco
failed=0
rm -rf "$work"
mkdir -p "$work"
check=scripts/handoff/compare_digests.py
manifest=tests/cases/handoff_digests_manifest.txt
pairs=(hte/hte.def=tests/cases/abutted_ports_top.def hte_lane/hte_lane.lef=tests/cases/lef_windows_block.lef
  hte_lane/hte_lane.v=tests/cases/abutted_ports_lane.v)

# run the comparison and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  python3 $check "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the comparison passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log" || ! grep -q '^DIGESTS FAIL' "$log"; then
    echo "  FAIL exit $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected|^DIGESTS FAIL" "$log" | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

echo "case good: three files whose digests the manifest holds"
if python3 $check $manifest "${pairs[@]}" > $work/good.log 2>&1 && grep -q '^DIGESTS PASS: 3 files' $work/good.log; then
  grep -E '^  same|^DIGESTS' $work/good.log | sed 's/^/  /'
  echo "  ok"
else
  echo "  FAIL the good case (log $work/good.log)"
  failed=1
fi

echo "case damaged_digest: one hex digit of the DEF's digest changed in a copy of the manifest"
awk '$3 == "hte/hte.def" { sub(/[0-9a-f]/, substr($2, 1, 1) == "0" ? "1" : "0", $2) } { print }' $manifest > $work/damaged_digest.txt
cmp -s $manifest $work/damaged_digest.txt && { echo "  FAIL cannot damage the digest"; exit 1; }
expect_failure damaged_digest "DIFFERS +hte/hte.def" $work/damaged_digest.txt "${pairs[@]}"

echo "case damaged_file: one line added to a copy of the lane's netlist"
{ cat tests/cases/abutted_ports_lane.v; echo "// added"; } > $work/damaged_file.v
expect_failure damaged_file "DIFFERS +hte_lane/hte_lane.v +$work/damaged_file.v" $manifest \
  "${pairs[@]:0:2}" hte_lane/hte_lane.v=$work/damaged_file.v

echo "case missing_row: the lane's LEF row taken out of a copy of the manifest"
grep -v ' hte_lane/hte_lane.lef$' $manifest > $work/missing_row.txt
expect_failure missing_row "MISSING +hte_lane/hte_lane.lef +no such row" $work/missing_row.txt "${pairs[@]}"

echo "case missing_file: a DEF that is not there"
expect_failure missing_file "MISSING +hte/hte.def +cannot read $work/no_such.def" $manifest \
  hte/hte.def=$work/no_such.def "${pairs[@]:1}"

echo "case no_rows: a manifest without digest rows"
grep -v -E '  [0-9a-f]{64}  ' $manifest > $work/no_rows.txt
expect_failure no_rows "no digest rows in $work/no_rows.txt" $work/no_rows.txt "${pairs[@]}"

if [ $failed -eq 0 ]; then
  echo "compare_digests_bad PASS: the good case passed and every damaged input failed"
else
  echo "compare_digests_bad FAIL"
  exit 1
fi
