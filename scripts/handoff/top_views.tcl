# Top views for the hand-off

source flow/platform.tcl
source flow/checks.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set lane_views $::env(VIEW_LANE_DIR)
set spef $::env(VIEW_SPEF)
file mkdir $out

# Load one corner
# As for the lane's views, each corner has a session of its own, so that no view takes another corner's
# clock-to-output.
read_platform_lefs
read_lef $lane_views/hte_lane.lef
read_platform_libs [list $corner]
read_liberty -corner $corner $lane_views/hte_lane_$corner.lib
read_db $::env(VIEW_DATABASE)
puts "views: read $::env(VIEW_DATABASE) at $corner"

# Read the functional constraints without port drivers
# The timing model would count the input drivers into every arc.
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints constraints/hte_func.sdc {STA-1122 STA-9735}
set_propagated_clock [all_clocks]

# Read or estimate the wires
if {$spef ne ""} {
  tee -variable messages [list read_spef $spef]
  if {[regexp {\[(WARNING|ERROR) } $messages]} {
    fail "$spef does not match the layout"
  }
  puts "views: parasitics from $spef"
} else {
  set_platform_rc
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
}

# Write the registers' clock arrival
set arrival [mean_clock_arrival clk $corner]
set channel [open $out/hte_$corner.arrival w]
puts $channel [format "%.1f" $arrival]
close $channel
puts [format "views: registers' mean clock arrival %.1f ps at %s" $arrival $corner]

# Write the views
write_timing_model -corner $corner -library_name hte_$corner -cell_name hte $out/hte_$corner.lib
puts "views: wrote $out/hte_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/hte.lef
  puts "views: wrote $out/hte.lef"
}
