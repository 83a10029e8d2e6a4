# Top placement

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
read_db $results/4_gpl.odb
read_constraints constraints/hte_func.sdc
source flow/hte/lane_clocks.tcl
offset_lane_clocks $views
set_platform_rc
set_platform_dont_use

# Spend area on slack
# At the repair's own weighing, one percent of the period was worth barely more than one percent of area, so
# it stopped with the CAM compares and drop-queue loads of the west block short by 150 ps, while the block
# was 56% full.
weigh_timing_against_area 10

# Keep the request wires plain
set_dont_touch [get_nets -of_objects [get_ports req*]]

# Buffer the ports
# The request ports are skipped, being dont_touch. scan_en is held by case analysis, so repair_design
# buffers it with -case_ports.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# Report setup at SS
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $reports/5_place_setup_ss.txt
report_checks -path_delay max -corner ss -group_path_count 1000 -format end > $reports/5_place_setup_ss_ends.txt
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]

# Report hold at FF
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_place_hold_ff.txt
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]

# Report the design
report_design_area
report_cell_usage > $reports/5_place_cells.txt
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at SS" $setup_wns $setup_tns]
puts [format "place: hold WNS %.1f ps, TNS %.1f ps at FF" $hold_wns $hold_tns]

# Save
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
puts "place: saved $results/5_place.odb"
