# Lane ECO on the routed layout
# The last hold misses that sign-off reads, a few ps each on scan paths into gated groups clocked late, are
# mended in place: each launch flop in flow/hte_lane/eco_swaps.tcl (written by scripts/eco/hold_swaps.py
# from a sign-off run) takes the next slower threshold voltage of the same cell. The footprint and pins
# stay the same, so no cell moves and no wire is rerouted.

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_platform_lefs
read_platform_libs {ss ff}
read_db $results/5_3_route.odb
set_platform_rc
set rules $platform_dir/rcx_patterns.rules
source flow/hte_lane/eco_swaps.tcl

# Swap each listed flop to its slower threshold voltage
set swapped 0
foreach {name slack} $eco_swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_SL$} $master {_L} slower] == 0 && [regsub {_L$} $master {_R} slower] == 0} {
    fail "eco: $name is a $master, which has no slower threshold voltage"
  }
  replace_cell [get_cells $name] [get_lib_cells $slower]
  puts [format "eco: %s from %s to %s (hold %.1f ps in the run that listed it)" $name $master $slower [expr {$slack * 1000}]]
  incr swapped
}
puts "eco: $swapped flops swapped"

# Report timing on extracted parasitics, as the finish stage does
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  read_constraints constraints/hte_lane_$mode.sdc {STA-9735 STA-1122}
  set_propagated_clock [all_clocks]
  puts [format "eco: %s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}

# Save
write_db $results/5_4_eco.odb
puts "eco: saved $results/5_4_eco.odb"
