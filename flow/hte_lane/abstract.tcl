# Lane views

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $results/views

# Load one corner
# Each view is written in a session of its own, because with several corners loaded every view would get
# the slow clock-to-output.
read_platform_lefs
read_platform_libs [list $corner]
# The lane of a functional ECO gives its own database (VIEW_SOURCE).
if {[info exists ::env(VIEW_SOURCE)]} {
  read_db $::env(VIEW_SOURCE)
} else {
  read_db $results/6_final.odb
}

# Read the constraints without port drivers
# The timing model would count the clock port's driver into every arc. The port budgets follow the tree,
# and the timing that they need brings the FF library's notes on the XOR cells (STA-1122).
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints constraints/hte_lane_func.sdc {STA-1122}
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Write the registers' clock arrival
# The top clocks its band stations to match the lane's registers, whose arrival behind the clock pin the
# timing model hides inside its arcs.
set arrival [mean_clock_arrival clk $corner]
set channel [open $results/views/hte_lane_$corner.arrival w]
puts $channel [format "%.1f" $arrival]
close $channel
puts [format "abstract: registers' mean clock arrival %.1f ps at %s" $arrival $corner]

# Write the views
write_timing_model -corner $corner -library_name hte_lane_$corner -cell_name hte_lane $results/views/hte_lane_$corner.lib
puts "abstract: wrote $results/views/hte_lane_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/views/hte_lane_cover.lef
  puts "abstract: wrote $results/views/hte_lane_cover.lef"
}
