#!/usr/bin/env bash
# Reset check from unknown state
#
# Usage: scripts/xcheck/run_xcheck.sh [hte_lane] [hte]
# SOURCE_DIR names the folder that holds rtl/ and tb/, the repository by default. With SOURCE_DIR set (as
# build/eco/src for the patched sources of release 1.2) the results go to build/checks/xcheck_eco. RTL_DIR
# selects another copy of rtl/ alone and CHECK_DIR the build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

sources=${SOURCE_DIR:-}
sources=${sources:+${sources%/}/}
rtl=${RTL_DIR:-${sources}rtl}
work=${CHECK_DIR:-build/checks/xcheck${sources:+_eco}}
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(hte_lane hte)
mkdir -p "$work"

# list the sources in compile order
files=$work/files.f
{
  echo "$rtl/hte_pkg.sv"
  ls "$rtl"/common/*.sv
  echo "$rtl/lane/hte_lane_pkg.sv"
  ls "$rtl"/lane/*.sv | grep -v '/hte_lane_pkg\.sv$'
  ls "$rtl"/top/*.sv
  ls "${sources}"tb/models/*.sv
  echo scripts/xcheck/hte_xcheck_tb.sv
} > "$files"
missing=0
while read -r file; do
  if [ ! -r "$file" ]; then
    echo "cannot read $file"
    missing=1
  fi
done < "$files"
echo "sources: $(wc -l < "$files") files from $rtl"

failed=()
for level in "${levels[@]}"; do
  case $level in
    hte|hte_lane) ;;
    *) echo "unknown level $level"; failed+=("$level"); continue ;;
  esac
  log=$work/$level.log
  echo
  echo "simulating ${level}_xcheck_tb, log $log"
  if [ $missing -ne 0 ]; then
    failed+=("$level")
    continue
  fi
  timeout 600 tools/simulate.sh rtl "${level}_xcheck_tb" "$files" "$log"
  status=$?
  grep -v -i 'warning' "$log"
  if [ $status -ne 0 ]; then
    echo "the simulator exited $status"
    failed+=("$level")
  elif ! grep -q "^XCHECK PASS $level\$" "$log"; then
    echo "no pass line in the log"
    failed+=("$level")
  fi
done

echo
if [ ${#failed[@]} -eq 0 ]; then
  echo "XCHECK PASS ${levels[*]}"
else
  echo "XCHECK FAIL ${failed[*]}"
  exit 1
fi
