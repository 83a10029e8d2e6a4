# Top routing

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set views build/hte_lane/views

read_platform_lefs
read_lef $views/hte_lane.lef
read_platform_libs {ss ff}
read_liberty -corner ss $views/hte_lane_ss.lib
read_liberty -corner ff $views/hte_lane_ff.lib
read_db $results/5_1_cts.odb
# Read the constraints behind the tree
# The budgets time the design while the constraints are read, and the first timing brings the FF library's
# notes on the XOR cells' missing groups (STA-1122), which are allowed.
set ::clock_tree_built 1
read_constraints constraints/hte_func.sdc {STA-1122}
set_propagated_clock [all_clocks]
set_platform_rc
source flow/hte/settings.tcl
set_platform_dont_use

# Spend area on slack
# At the repair's own weighing, one percent of the period was worth barely more than one percent of area, so
# it stopped with the CAM compares and drop-queue loads of the west block short by 150 ps, while the block
# was 56% full.
weigh_timing_against_area 10

# Free the delay cells for hold repair
# The platform's bar on every name with xp in it also takes the hold cells HB1xp67 to HB4xp67, and plain
# buffers need two or three cells for the delay of one of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
use_extraction_rules $rules

# Read the timing in one mode
proc use_mode {mode} {
  read_constraints constraints/hte_$mode.sdc {STA-9735}
  set_propagated_clock [all_clocks]
}

# Route globally
# The band under the lanes carries every signal along the strip on M2, M4 and M6, and next to the west block
# it is short of tracks. The route goes on with the overflow, which is reported, so that detailed routing and
# sign-off show where the layout fails.
# A quarter of every layer's tracks is held back for pin access and the detailed router's detours. With
# none held back, a 30 um band passed global routing with 2 congested edges and then kept 27,099
# violations in detailed routing.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose -allow_congestion
set channel [open $reports/5_2_grt_congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "grt: $overflow congested gcell edges after global routing"
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair on global-route parasitics
# Two rounds, because the nets that the first round changes take new routes along the band.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 5
  use_mode shift
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 5
  use_mode func
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "grt: round %d, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $round \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# Report global-route timing
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/5_2_grt_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_2_grt_hold_ff.txt
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
write_db $results/5_2_grt.odb
puts "grt: saved $results/5_2_grt.odb"

# Stop short of detailed routing on a layout that can't close
# Detailed routing starts only with no congested edge and setup within 5% of the period. The reqN_ready
# ports are judged apart: each is driven by the lane's own small output cell, which the top can't repair,
# and they stay open until the lane gives the station a ready of its own.
set ready_ports [get_ports req*_ready]
set ready_paths [find_timing_paths -path_delay max -corner ss -to $ready_ports -sort_by_slack -group_path_count 1]
set other_paths [find_timing_paths -path_delay max -corner ss -to [all_registers -data_pins] -sort_by_slack -group_path_count 1]
set outputs {}
foreach port [all_outputs] {
  if {![string match req*_ready [get_full_name $port]]} {
    lappend outputs $port
  }
}
set other_outputs [find_timing_paths -path_delay max -corner ss -to $outputs -sort_by_slack -group_path_count 1]
set setup_wns [tcl::mathfunc::min {*}[lmap path [concat $other_paths $other_outputs] {get_property $path slack}]]
set ready_wns [tcl::mathfunc::min {*}[lmap path $ready_paths {get_property $path slack}]]
puts [format "grt: %d congested gcell edges at the first global route, setup WNS %.1f ps after repair, %.1f ps at the reqN_ready ports" \
  $overflow $setup_wns $ready_wns]
if {$overflow > 0 || $setup_wns < -50.0} {
  fail "global route not ready for detailed routing"
}

# Route in detail
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1

# Repair on extracted parasitics
# Each mode repairs in turn, hold at both corners, and the router mends the wires after each round.
repair_routed -setup_margin 0 -hold_margin 4 -extract_args [list -ext_model_file $rules]
use_mode shift
repair_routed -skip_design -hold_margin 4 -extract_args [list -ext_model_file $rules]
use_mode func

# Repair the slews of the scan_en tree
# scan_en is held constant in both modes, so the repairs above pass over its nets, but sign-off still
# holds them to the cells' slew limit. For this round alone the case analysis is lifted and the port's
# own paths are left untimed, so that only the limits are repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_routed -skip_hold -design_args {-slew_margin 10} -extract_args [list -ext_model_file $rules]
use_mode func

# Report routed timing
extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/5_3_route_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_3_route_hold_ff.txt
puts [format "route: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
detailed_route -check_only -output_drc $reports/5_3_route_drc.rpt
set channel [open $reports/5_3_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations router violations"

# Save
write_db $results/5_3_route.odb
write_def $results/5_3_route.def
puts "route: saved $results/5_3_route.odb"
