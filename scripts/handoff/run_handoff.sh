#!/usr/bin/env bash
# Hand-off views of both levels
#
# Usage: scripts/handoff/run_handoff.sh
# HANDOFF_DIR names the output folder, HANDOFF_LEVELS the levels, HANDOFF_LANE and HANDOFF_TOP their build
# folders, and HANDOFF_SIGNOFF the folder of the whole sign-off runs. RECORD=1 copies a complete manifest to
# runs/handoff_manifest.txt.
# HANDOFF_RELEASE=1.2 hands off release 1.2 into build/handoff_1.2: the ECO'd lane from build/hte_lane_eco
# and the ECO'd top from build/hte_eco (7_final.*, each with its own scan_chains.txt), with the parasitics of
# their sign-off runs (hte_lane_eco, hte_eco). The lane's netlist and DEF must then hold the new registers of
# eco/lane_registers.txt, and RECORD=1 copies the manifest to runs/handoff_manifest_1.2.txt.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export PYTHONDONTWRITEBYTECODE=1

release=${HANDOFF_RELEASE:-1.0}
case $release in
  1.0)
    out_default=build/handoff
    lane_default=build/hte_lane
    lane_stem=6_final
    lane_run=hte_lane
    top_default=build/hte
    top_stem=6_final
    top_run=hte
    record_file=runs/handoff_manifest.txt
    ;;
  1.2)
    out_default=build/handoff_1.2
    lane_default=build/hte_lane_eco
    lane_stem=7_final
    lane_run=hte_lane_eco
    top_default=build/hte_eco
    top_stem=7_final
    top_run=hte_eco
    record_file=runs/handoff_manifest_1.2.txt
    ;;
  *)
    echo "HANDOFF FAIL: unknown release '$release', give HANDOFF_RELEASE=1.0 or 1.2"
    exit 1
    ;;
esac
out=${HANDOFF_DIR:-$out_default}
levels=${HANDOFF_LEVELS:-hte_lane hte}
lane_dir=${HANDOFF_LANE:-$lane_default}
top_dir=${HANDOFF_TOP:-$top_default}
signoff=${HANDOFF_SIGNOFF:-build/signoff}
record=${RECORD:-0}
corners="ss tt ff"
work=${out%/}_work
start=$(date +%s)

case ${out%/} in
  ''|.|/|build) echo "HANDOFF FAIL: refusing to clear the output folder '$out'"; exit 1 ;;
esac
if [ "$record" = 1 ] && [ "$(echo $levels | tr ' ' '\n' | sort | paste -s -d ' ')" != "hte hte_lane" ]; then
  echo "HANDOFF FAIL: RECORD=1 records the hand-off of both levels, and HANDOFF_LEVELS is '$levels'"
  exit 1
fi
rm -rf "$out" "$work"
mkdir -p "$out" "$work" || { echo "HANDOFF FAIL: cannot make $out"; exit 1; }
: > "$work/failed.txt"
: > "$work/notes.txt"
echo "handoff: levels $levels into $out, sign-off runs from $signoff"
if [ "$release" = 1.2 ]; then
  echo "release 1.2: hte_lane from $lane_dir/$lane_stem.* with the sign-off run $signoff/$lane_run, hte from $top_dir/$top_stem.* with the sign-off run $signoff/$top_run" |
    tee -a "$work/notes.txt"
fi

# Note a failed item and go on
fail() {
  echo "  FAIL $1"
  echo "$1" >> "$work/failed.txt"
}

# Run one item of a level
item() {
  local what=$1
  shift
  local begin=$(date +%s)
  echo "$level: $what"
  if "$@"; then
    echo "  done in $(( $(date +%s) - begin )) s"
  else
    fail "$level $what"
  fi
}

# Check that every input exists and is not empty
need() {
  local missing=0
  for input in "$@"; do
    if [ ! -r "$input" ] || [ ! -s "$input" ]; then
      echo "  missing input: $input"
      missing=1
    fi
  done
  return $missing
}

# Check that a file's first lines hold a pattern
starts_with() {
  local file=$1 pattern=$2 lines=${3:-40}
  if ! head -n "$lines" "$file" | grep -q -E -- "$pattern"; then
    echo "  $file does not begin as expected (no '$pattern' in its first $lines lines)"
    return 1
  fi
}

# Check that a Liberty view holds its level's cell
holds_cell() {
  if ! grep -q -m 1 -E "^ *cell ?\(\"?$2\"?\)" "$1"; then
    echo "  $1 holds no cell $2"
    return 1
  fi
}

# Copy a checked file into the level's folder
deliver() {
  cp "$1" "$dest/$2" || return 1
  echo "  $dest/$2 from $1"
}

# Copy the GDS after a look at its header record
collect_gds() {
  local source=$build/$stem.gds
  need "$source" || return 1
  if [ "$(head -c 4 "$source" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
    echo "  $source does not begin with a GDS header record"
    return 1
  fi
  deliver "$source" "$level.gds"
}

# Copy the DEF of the level, whole
collect_def() {
  local source=$build/$stem.def
  need "$source" || return 1
  starts_with "$source" "^DESIGN $level ;" || return 1
  if [ "$(tail -n 1 "$source")" != "END DESIGN" ]; then
    echo "  $source does not end with END DESIGN"
    return 1
  fi
  deliver "$source" "$level.def"
}

# Copy the netlist
collect_netlist() {
  local source=$build/$stem.v
  need "$source" || return 1
  starts_with "$source" "^module $level " 5 || return 1
  deliver "$source" "$level.v"
}

# Copy the lane's views
lane_views() {
  local views=$build/views
  need "$views/hte_lane.lef" $(for corner in $corners; do echo "$views/hte_lane_$corner.lib" "$views/hte_lane_$corner.arrival"; done) || return 1
  starts_with "$views/hte_lane.lef" "^MACRO hte_lane$" || return 1
  deliver "$views/hte_lane.lef" hte_lane.lef || return 1
  for corner in $corners; do
    holds_cell "$views/hte_lane_$corner.lib" hte_lane || return 1
    deliver "$views/hte_lane_$corner.lib" "hte_lane_$corner.lib" || return 1
    deliver "$views/hte_lane_$corner.arrival" "hte_lane_$corner.arrival" || return 1
  done
}

# Write the top's views, one corner a session
# The views take the sign-off run's parasitics of the corner where they exist, and estimate the wires from
# placement otherwise, which the manifest then notes.
top_views() {
  local views=$lane_dir/views
  need "$build/$stem.odb" "$views/hte_lane.lef" $(for corner in $corners; do echo "$views/hte_lane_$corner.lib"; done) || return 1
  for corner in $corners; do
    local spef=$signoff/$run/parasitics/${corner^^}.spef parasitics="" log=$work/hte_views_$corner.log
    if [ -r "$spef" ]; then
      parasitics=$spef
      echo "hte views at ${corner^^}: parasitics of the sign-off run, $spef" >> "$work/notes.txt"
    else
      echo "hte views at ${corner^^}: parasitics estimated from placement, because $spef is missing" >> "$work/notes.txt"
    fi
    echo "  views at ${corner^^}, log $log"
    VIEW_CORNER=$corner VIEW_DIR=$dest VIEW_LANE_DIR=$views VIEW_SPEF=$parasitics VIEW_DATABASE=$build/$stem.odb \
      timeout 1800 tools/layout.sh scripts/handoff/top_views.tcl "$log"
    local status=$?
    grep '^views: ' "$log" | sed 's/^/  /'
    if [ $status -ne 0 ]; then
      grep -m 5 -E '^(FAIL|Error|\[ERROR)' "$log" | sed 's/^/  /'
      echo "  the session at ${corner^^} exited $status"
      return 1
    fi
    need "$dest/hte_$corner.lib" "$dest/hte_$corner.arrival" || return 1
    holds_cell "$dest/hte_$corner.lib" hte || return 1
  done
  need "$dest/hte.lef" && starts_with "$dest/hte.lef" "^MACRO hte$"
}

# Copy the parasitics of the whole sign-off run
collect_spef() {
  local missing=0
  for corner in $corners; do
    local source=$signoff/$run/parasitics/${corner^^}.spef
    if ! need "$source"; then
      echo "  no ${corner^^} parasitics for $level: the whole sign-off run of $run writes them to $signoff/$run/parasitics (set HANDOFF_SIGNOFF to its folder)"
      missing=1
      continue
    fi
    starts_with "$source" "^\*DESIGN \"$level\"" 10 || return 1
    deliver "$source" "${level}_$corner.spef" || return 1
  done
  return $missing
}

# Flatten the constraints of both modes
collect_sdc() {
  for mode in func shift; do
    local name=functional
    [ "$mode" = shift ] && name="scan shift"
    python3 scripts/handoff/flatten_sdc.py --sdc "constraints/${level}_$mode.sdc" \
      --title "$level constraints, $name mode" --out "$dest/${level}_$mode.sdc" | sed 's/^/  /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
  done
}

# List the pins with their budgets
pin_list() {
  need "$dest/$level.lef" || return 1
  local arrivals=()
  for corner in $corners; do
    [ -r "$dest/${level}_$corner.arrival" ] && arrivals+=("$dest/${level}_$corner.arrival")
  done
  python3 scripts/handoff/pin_list.py --level "$level" --lef "$dest/$level.lef" \
    --sdc-func "constraints/${level}_func.sdc" --sdc-shift "constraints/${level}_shift.sdc" \
    --arrivals "${arrivals[@]}" --work "$work" --out "$dest/${level}_pins.txt" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" -eq 0 ]
}

# Report the chains, the lanes' under the top
scan_report() {
  need "$build/scan_chains.txt" "$work/${level}_budgets_func.txt" "$work/${level}_budgets_shift.txt" || return 1
  local lane_chains=()
  if [ "$level" = hte ]; then
    need "$lane_dir/scan_chains.txt" || return 1
    lane_chains=(--lane-chains "$lane_dir/scan_chains.txt")
  fi
  python3 scripts/handoff/scan_report.py --level "$level" --chains "$build/scan_chains.txt" "${lane_chains[@]}" \
    --sdc-shift "constraints/${level}_shift.sdc" --budgets-func "$work/${level}_budgets_func.txt" \
    --budgets-shift "$work/${level}_budgets_shift.txt" --out "$dest/${level}_scan.txt" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" -eq 0 ]
}

# Describe the supply pins, and check the bumps against the straps
power_plan() {
  need "$dest/$level.lef" || return 1
  local bumps=()
  if [ "$level" = hte ]; then
    need "$build/$stem.def" signoff/hte_power_sources.toml || return 1
    bumps=(--def "$build/$stem.def" --sources signoff/hte_power_sources.toml)
    deliver signoff/hte_power_sources.toml hte_power_sources.toml || return 1
  fi
  python3 scripts/handoff/power_plan.py --level "$level" --lef "$dest/$level.lef" "${bumps[@]}" \
    --out "$dest/${level}_power.txt" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" -eq 0 ]
}

# Check that the lane is the ECO'd one
# Release 1.2 changes the lane as well, so its delivered netlist and DEF must both hold every register that
# the lane's ECO adds, none of which release 1.0's lane has.
lane_is_eco() {
  local registers=eco/lane_registers.txt
  need "$registers" "$dest/hte_lane.v" "$dest/hte_lane.def" || return 1
  local names=$(awk '$1 == "new" { sub(/\[.*/, "", $2); print $2 }' "$registers" | sort -u)
  if [ -z "$names" ]; then
    echo "  $registers lists no new register"
    return 1
  fi
  local missing=0 name pattern
  while read -r name; do
    pattern=$(printf '%s' "$name" | sed 's/[.$]/\\&/g; s/\*/[^ ]*/g')
    if ! grep -q -E "^ *[A-Za-z]\w* \\\\?$pattern[[\$ ]" "$dest/hte_lane.v"; then
      echo "  $dest/hte_lane.v holds no register $name of the lane's ECO"
      missing=1
    fi
    if ! grep -q -E "^ *- $pattern[[\$ ]" "$dest/hte_lane.def"; then
      echo "  $dest/hte_lane.def holds no register $name of the lane's ECO"
      missing=1
    fi
  done <<< "$names"
  [ $missing -eq 0 ] || return 1
  echo "  the netlist and DEF hold the new registers of the lane's ECO: $(paste -s -d ' ' <<< "$names")"
}

# Collect each level
for level in $levels; do
  case $level in
    hte_lane) build=$lane_dir; stem=$lane_stem; run=$lane_run ;;
    hte) build=$top_dir; stem=$top_stem; run=$top_run ;;
    *) fail "unknown level $level"; continue ;;
  esac
  dest=$out/$level
  mkdir -p "$dest"
  item GDS collect_gds
  item DEF collect_def
  item netlist collect_netlist
  if [ "$level" = hte_lane ]; then
    item "LEF and Liberty views" lane_views
  else
    item "LEF and Liberty views" top_views
  fi
  item parasitics collect_spef
  item constraints collect_sdc
  item "pin list" pin_list
  item "scan report" scan_report
  item "supply pins and bumps" power_plan
  if [ "$release" = 1.2 ] && [ "$level" = hte_lane ]; then
    item "registers of the lane's ECO" lane_is_eco
  fi
done

# Write the manifest
echo "manifest: $out/MANIFEST.txt"
release_options=()
[ "$release" = 1.0 ] || release_options=(--release "$release" --target handoff-eco)
python3 scripts/handoff/manifest.py --dir "$out" --notes "$work/notes.txt" --failed "$work/failed.txt" \
  ${release_options[@]+"${release_options[@]}"} --out "$out/MANIFEST.txt" | sed 's/^/  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "manifest"
sed -n 's/^note     /  note: /p' "$out/MANIFEST.txt" 2> /dev/null

failures=$(wc -l < "$work/failed.txt")
seconds=$(( $(date +%s) - start ))
if [ "$failures" -ne 0 ]; then
  [ "$record" = 1 ] && echo "$record_file left as it was, because the hand-off is incomplete"
  echo "HANDOFF FAIL: $failures items failed in $seconds s: $(paste -s -d ';' "$work/failed.txt" | sed 's/;/; /g')"
  exit 1
fi
if [ "$record" = 1 ]; then
  cp "$out/MANIFEST.txt" "$record_file" && echo "recorded the manifest in $record_file" ||
    { echo "HANDOFF FAIL: cannot copy the manifest into runs/"; exit 1; }
fi
echo "HANDOFF PASS: $(grep -c -E '^ +[0-9]+  [0-9a-f]{64}  ' "$out/MANIFEST.txt") files in $out in $seconds s"
