# Lane placement

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_platform_lefs
read_platform_libs {ss ff}
read_db $results/4_gpl.odb
read_constraints constraints/hte_lane_func.sdc
set_platform_rc
set_platform_dont_use

# Clock the macros early
# The tree will clock the SRAMs about 100 ps ahead of the registers at SS (60 ps at FF).
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set_clock_latency -100 $macro_clock_pins

# Buffer the ports
# Each port takes a BUFx4f. Left to choose, buffering takes the smallest buffer of the library, the hold
# cell HB1xp67, which drove the wire from a request pin to its s0_request register with up to 290 ps of
# slew. That set the request pins' setup in the lane's SS view at up to 304 ps (lane-route-l), and the top
# missed setup by 28.1 ps at its request ports (top-route-g); with BUFx4f the worst is 259 ps (lane-route-n).
# scan_en is held by case analysis, which buffer_ports passes over, so repair_design buffers it with -case_ports.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports

# Keep the port buffers
# Setup repair rebuilds cones of logic, and one rebuilt cone took in the buffer of wr_nh[7], so that the
# port met logic directly (sign-off's port buffer check, lane-route-j). The nets between the ports and
# their buffers are fixed from here on; the clock port's net stays free for the tree.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ne "clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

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
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]

# Report hold at FF into the macros
set_clock_latency -60 $macro_clock_pins
set macro_input_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input && name != clk"]
report_checks -path_delay min -corner ff -to $macro_input_pins -group_path_count 20 > $reports/5_place_hold_ff_macros.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_place_hold_ff.txt
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]
set_clock_latency -100 $macro_clock_pins

# Report the design
report_design_area
report_cell_usage > $reports/5_place_cells.txt
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  if {[info exists vt]} {
    dict incr counts $vt
    unset vt
  }
}
puts "place: cells by Vt $counts"
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at SS" $setup_wns $setup_tns]
puts [format "place: hold WNS %.1f ps, TNS %.1f ps at FF" $hold_wns $hold_tns]

# Save
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
puts "place: saved $results/5_place.odb"
