# Flat timing of the top and its lanes

source flow/platform.tcl
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set clocks $::env(FLAT_CLOCKS)
set lanes 8
set failures 0

# Read the netlists
# The lane's own netlist is read, not its timing view, so every lane instance is timed cell by cell.
read_platform_libs {ss ff}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hte
for {set lane 0} {$lane < $lanes} {incr lane} {
  set count [llength [get_cells u_lane$lane/*]]
  if {$count < 1000} {
    puts "flat: u_lane$lane holds $count cells, the lane netlist was not linked into it"
    exit 1
  }
}
puts "flat: linked hte with [llength [get_cells -hierarchical *]] cells in all, $lanes lanes included"

# Read the parasitics and constraints
# With propagated clocks the port budgets follow the registers' mean clock arrival, which needs the wires
# read first. The SDC's loads then need the wires read once more.
proc read_parasitics {} {
  global lanes
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_$tag)
    for {set lane 0} {$lane < $lanes} {incr lane} {
      read_spef -corner $corner -path u_lane$lane $::env(FLAT_LANE_SPEF_$tag)
    }
  }
}
if {$clocks eq "propagated"} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLAT_SDC)
}
read_parasitics
puts "flat: parasitics of the top and $lanes lanes read at SS and FF"
puts "flat: mode $mode from $::env(FLAT_SDC), $clocks clocks"

# Clock the lanes' SRAMs early
# With ideal clocks the lane's flow takes its SRAMs as clocked 100 ps before its registers at SS and 60 ps
# at FF, as the tree will build them, so the flat run does the same. Propagated clocks need no such latency.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "name == clk"]
set early_latency {ss -100 ff -60}
if {[llength $macro_clock_pins] == 0} {
  puts "flat: no SRAM clock pins found"
  exit 1
}
puts "flat: [llength $macro_clock_pins] SRAM clock pins"

# Time each check
set crossing [get_pins {u_lane0/* u_lane1/* u_lane2/* u_lane3/* u_lane4/* u_lane5/* u_lane6/* u_lane7/*}]
puts "flat: [llength $crossing] lane boundary pins"
foreach {check corner delay} {setup ss max hold ss min hold ff min} {
  if {$clocks ne "propagated"} {
    set_clock_latency [dict get $early_latency $corner] $macro_clock_pins
  }
  set name ${mode}_${check}_$corner
  report_checks -path_delay $delay -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {input_pin net} > $reports/$name.txt
  report_checks -path_delay $delay -corner $corner -group_path_count 10 -format full_clock_expanded \
    -through $crossing > $reports/${name}_crossing.txt
  set wns [worst_slack -$delay -corner $corner]
  set tns [total_negative_slack -$delay -corner $corner]
  set crossing_paths [find_timing_paths -path_delay $delay -corner $corner -through $crossing -group_path_count 1]
  set crossing_slack [get_property [lindex $crossing_paths 0] slack]
  set verdict [expr {$wns >= 0 && $crossing_slack >= 0 ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    incr failures
  }
  puts [format "flat: %s %s at %s: WNS %.1f ps, TNS %.1f ps, worst lane crossing %.1f ps, %s" \
    $mode $check [string toupper $corner] $wns $tns $crossing_slack $verdict]

  # Print the worst paths
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  foreach entry [lrange $ranked 0 4] {
    set path [lindex $entry 1]
    puts [format "flat:   %8.1f ps  %s -> %s" [lindex $entry 0] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set path [lindex $crossing_paths 0]
  puts [format "flat:   %8.1f ps  %s -> %s (worst lane crossing)" $crossing_slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "flat: $mode done, $failures checks missed"
exit [expr {$failures == 0 ? 0 : 2}]
