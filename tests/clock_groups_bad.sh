#!/usr/bin/env bash
# Clock group check on damaged inputs
#
# Usage: tests/clock_groups_bad.sh [LANE_DEF], by default the lane after its clock tree (build/hte_lane/5_1_cts.def).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
unset LAYOUT_HOOKS
design=${1:-build/hte_lane/5_1_cts.def}
work=build/own_checks/clock_groups_bad
check=scripts/clock_groups/run_clock_groups.sh
failed=0
mkdir -p "$work"
if [ ! -r "$design" ]; then
  echo "FAIL cannot read $design"
  exit 1
fi

# The lane as built runs about 60 ps apart on its worst pairs at SS in the placement estimate, so the damaged
# and undamaged copies are both judged at 80 ps, where only the damage can make the check fail.
limit=80

# Run the check and expect it to fail with the given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env CHECK_DIR=$work/$name "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "  FAIL the check passed (log $log)"
    failed=1
  elif ! grep -q -E -- "$expected" "$log"; then
    echo "  FAIL the check exited $status without '$expected' (log $log)"
    failed=1
  else
    grep -E -- "$expected" "$log" | head -2 | sed 's/^/  /'
    echo "  ok, exit $status"
  fi
}

# Start the undamaged copy beside the cases
echo "case as_built: the lane as built at a limit of $limit ps, started in the background"
CHECK_DIR=$work/as_built CLOCK_GROUPS_LIMIT=$limit CLOCK_GROUPS_CORNERS=ss $check hte_lane "$design" > "$work/as_built.log" 2>&1 &
as_built=$!

echo "case missing_parasitics: parasitics files that do not exist"
expect_failure missing_parasitics "^CLOCK GROUPS FAIL .*cannot read the parasitics" \
  $check hte_lane "$design" "$work/no_such_ss.spef" "$work/no_such_ff.spef"

echo "case missing_views: the top with an empty folder for the lane's views"
mkdir -p "$work/views"
rm -f "$work"/views/*
expect_failure missing_views "^CLOCK GROUPS FAIL .*cannot read the lane's view" \
  CLOCK_GROUPS_VIEWS=$work/views $check hte "$design"

echo "case no_clock: constraints that define no clock"
printf '# No clock\n\nset_load 4 [all_outputs]\n' > "$work/no_clock.sdc"
expect_failure no_clock "^ *FAIL: .*without exactly one clock arrival" \
  CLOCK_GROUPS_SDC=$work/no_clock.sdc CLOCK_GROUPS_CORNERS=ss $check hte_lane "$design"

# Delay one clock gate
# The gate is the one above the launch register of the worst setup path that starts behind a gate, so the
# delay pushes that path and its neighbours among the worst paths, which the check then reads.
echo "case delayed_gate: four hold buffers put ahead of one clock gate's clock pin"
cat > "$work/delay_gate.tcl" <<'EOF'
source flow/platform.tcl
read_platform_lefs
read_platform_libs ss
read_def $::env(DAMAGE_SOURCE)
read_sdc constraints/hte_lane_func.sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return ""
    }
    set inst [[lindex $driver 0] instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return $inst
    }
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
}

set gate ""
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set clock_pins [get_pins -quiet -of_objects [[get_property $end startpoint] instance] -filter "is_clock && direction == input"]
  if {[llength $clock_pins] == 1} {
    set gate [gate_above $clock_pins]
  }
  if {$gate ne ""} {
    puts [format "damage: worst path behind a gate starts at %s, slack %.1f ps" [get_full_name [get_property $end startpoint]] \
      [get_property $end slack]]
    break
  }
}
if {$gate eq ""} {
  puts "damage: no path starts behind a clock gate"
  exit 1
}

set block [ord::get_db_block]
set db_gate [sta::sta_to_db_inst $gate]
set clock_pin [$db_gate findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$db_gate getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_groups_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_groups_delay_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_def $::env(DAMAGE_OUTPUT)
puts "damage: delayed gate [get_full_name $gate]"
EOF
DAMAGE_SOURCE=$design DAMAGE_OUTPUT=$work/delayed_gate.def timeout 600 openroad -no_splash -exit "$work/delay_gate.tcl" \
  > "$work/delay_gate.log" 2>&1
gate=$(sed -n 's/^damage: delayed gate //p' "$work/delay_gate.log")
if [ -z "$gate" ] || [ ! -s "$work/delayed_gate.def" ]; then
  grep -E '^(damage|Error|\[ERROR)' "$work/delay_gate.log" | sed 's/^/  /'
  echo "  FAIL cannot delay a clock gate (log $work/delay_gate.log)"
  failed=1
else
  grep '^damage: ' "$work/delay_gate.log" | sed 's/^damage: /  /'
  expect_failure delayed_gate "^CLOCK GROUPS FAIL " CLOCK_GROUPS_LIMIT=$limit CLOCK_GROUPS_CORNERS=ss $check hte_lane "$work/delayed_gate.def"

  # the failing pairs must run from the delayed gate's registers
  over=$(awk -v limit=$limit -v gate="[$gate," '$1 ~ /^-?[0-9.]+$/ && ($1 > limit || -$1 > limit) && index($0, gate) {n++} END {print n + 0}' \
    "$work/delayed_gate/clock_groups_ss.txt")
  if [ "$over" -gt 0 ]; then
    echo "  $over of the listed pairs over $limit ps run from or to $gate"
  else
    echo "  FAIL no listed pair over $limit ps runs from or to $gate"
    failed=1
  fi
fi

echo "case as_built: waiting for the undamaged lane"
wait $as_built
status=$?
grep -E '^CLOCK GROUPS ' "$work/as_built.log" | sed 's/^/  /'
if [ $status -ne 0 ]; then
  echo "  FAIL the undamaged lane does not pass at $limit ps (log $work/as_built.log), so the damage is not what failed"
  failed=1
else
  echo "  ok, the undamaged lane passes at $limit ps"
fi

rm -f "$work/delayed_gate.def"
if [ $failed -eq 0 ]; then
  echo "clock_groups_bad PASS: the check failed on every damaged input"
else
  echo "clock_groups_bad FAIL"
  exit 1
fi
