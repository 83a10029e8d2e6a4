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
read_db $results/5_place.odb

# Read the constraints without port drivers
# The timing model would count the clock port's driver into every arc.
set ::port_drivers 0
read_constraints constraints/hte_lane_func.sdc
set_platform_rc
estimate_parasitics -placement

# Write the views
write_timing_model -corner $corner -library_name hte_lane_$corner -cell_name hte_lane $results/views/hte_lane_$corner.lib
puts "abstract: wrote $results/views/hte_lane_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/views/hte_lane.lef
  puts "abstract: wrote $results/views/hte_lane.lef"
}
