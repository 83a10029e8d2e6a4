# Lane routing

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_platform_lefs
read_platform_libs {ss ff}
read_db $results/5_1_cts.odb
# Read the constraints behind the tree
# The budgets time the design while the constraints are read, and the first timing brings the FF library's
# notes on the XOR cells' missing groups (STA-1122), which are allowed.
set ::clock_tree_built 1
read_constraints constraints/hte_lane_func.sdc {STA-1122}
set_propagated_clock [all_clocks]
set_platform_rc
source flow/hte_lane/settings.tcl
set_platform_dont_use

# Free the delay cells for hold repair
# The platform's bar on every name with xp in it also takes the hold cells HB1xp67 to HB4xp67, and plain
# buffers need two or three cells for the delay of one of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
use_extraction_rules $rules

# Read the timing in one mode
proc use_mode {mode} {
  read_constraints constraints/hte_lane_$mode.sdc {STA-9735}
  set_propagated_clock [all_clocks]
}

# Route globally
# The route stops with an error if any overflow is left.
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Leave repair to the routed layout
# The first global route of the lane leaves no overflow, but repair on its parasitics (two rounds, with
# setup repair) left 4,000 to 5,000 overflowed edges, which the detailed router cleared only by luck:
# lane-route-e routed clean, while lane-route-f and lane-route-h, one pin more each, ended at 92,490 and
# 83,931 violations. Routed from the first global route, the same placement left 0 violations, and the
# repair rounds on extracted parasitics below closed setup and hold (lane-route-i).

# Report global-route timing
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/5_2_grt_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_2_grt_hold_ff.txt
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
write_db $results/5_2_grt.odb
puts "grt: saved $results/5_2_grt.odb"

# Route in detail
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1

# Repair on extracted parasitics
# Each mode repairs in turn, hold at both corners, and the router mends the wires after each round.
# Sign-off read the routed lane 6 ps worse in setup and 5 ps worse in hold than these rounds did
# (lane-route-i), and flat timing of the hierarchy reads hold inside a block a few ps worse again, so the
# rounds aim at 10 ps of setup and 8 ps of hold. Setup repair keeps the port buffers, one of which
# (wr_nh[7]) it had taken out.
repair_routed -setup_margin 10 -hold_margin 8 -repair_args {-skip_buffer_removal} -extract_args [list -ext_model_file $rules]
use_mode shift
repair_routed -skip_design -hold_margin 8 -extract_args [list -ext_model_file $rules]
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
