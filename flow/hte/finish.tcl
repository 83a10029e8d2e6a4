# Top finish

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
read_db $results/5_4_eco.odb
set_platform_rc
source flow/hte/settings.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Fill the rows
# Plain fillers only, in every Vt so that each gap takes its neighbours' implant. The decap cells carry M1
# shapes that can break spacing to the routed pin wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Check the wiring
set wiring_faults [count_wiring_faults]
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "final: $wiring_faults wiring faults, $violations router violations"

# Save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "final: saved $results/6_final.odb"

# Report timing on extracted parasitics
# Setup is read at SS and hold at FF and SS, in both modes. The first timing brings the FF library's notes
# on the XOR cells' missing groups (STA-1122), which are allowed.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  read_constraints constraints/hte_$mode.sdc {STA-9735 STA-1122}
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $reports/6_final_setup_ss_$mode.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $reports/6_final_hold_ff_$mode.txt
  report_checks -path_delay min -corner ss -group_path_count 20 > $reports/6_final_hold_ss_$mode.txt
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_clock_skew > $reports/6_final_clock.txt
report_design_area
