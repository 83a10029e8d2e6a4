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
# A share of every layer's tracks is held back for pin access and the detailed router's detours. With
# none held back, a 30 um band passed global routing with 2 congested edges and then kept 27,099
# violations in detailed routing, most of them at lane pins that the lane's abstract had covered. With
# the pins opened, a quarter held back left 100 edges over by one or two tracks (top-route-d), and the
# detailed router still closed that route with 0 violations in 15 s. 15% held back left 21 edges over by
# one track in the band, so 10% is held back.
set adjustment 0.10
set_global_routing_layer_adjustment M2-M7 $adjustment
file delete $reports/5_2_grt_congestion.rpt
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose -allow_congestion

# Count the edges over their full track count
# The report gives each edge's capacity less the share held back. An edge over that share alone still
# has free tracks, and only an edge over its full count is overflow. The router writes no report where no
# edge is over the share.
set report ""
if {[file exists $reports/5_2_grt_congestion.rpt]} {
  set channel [open $reports/5_2_grt_congestion.rpt]
  set report [read $channel]
  close $channel
} else {
  puts "grt: no congestion report written, so no edge is over the capacity left for global routing"
}
set congested 0
set overflow 0
foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $report] {
  incr congested
  if {$usage > int($capacity / (1.0 - $adjustment))} {
    incr overflow
  }
}
if {$congested != [regexp -all -line {^violation type} $report]} {
  fail "cannot read the capacity of every edge in $reports/5_2_grt_congestion.rpt"
}
puts "grt: $congested gcell edges over the capacity left for global routing, $overflow over their full track count"
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Leave repair to the routed layout
# On top-route-c, repair on global-route parasitics took hold at FF from -14.3 to -23.3 ps and won no
# setup, while its rerouting overflowed 13,141 edges before the router spread them again. The lane's
# routing showed the same overflow deciding whether detailed routing closes, so both levels now route
# in detail from their first global route and repair on the routed layout.

# Report global-route timing
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/5_2_grt_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/5_2_grt_hold_ff.txt
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
write_db $results/5_2_grt.odb
puts "grt: saved $results/5_2_grt.odb"

# Stop short of detailed routing on a layout that can't close
# Detailed routing starts only with no congested edge and setup within 5% of the period.
set setup_wns [worst_slack -max -corner ss]
puts [format "grt: %d gcell edges over their full track count at the first global route, setup WNS %.1f ps" $overflow $setup_wns]
if {$overflow > 0 || $setup_wns < -50.0} {
  fail "global route not ready for detailed routing"
}

# Route in detail
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1

# Take the port budgets from the routed tree
# The constraints pick the register at the mean clock arrival when they are read. Read at the start, on
# the tree's estimate, they kept a register that the routed tree clocks 52 ps after the mean at SS, and
# repair chased port paths that sign-off times from the mean (top-route-f).
extract_parasitics -for_timing -ext_model_file $rules
use_mode func

# Repair on extracted parasitics
# Each mode repairs in turn, hold at both corners, and the router mends the wires after each round.
repair_routed -setup_margin 0 -hold_margin 4 -extract_args [list -ext_model_file $rules]

# Repair shift hold against the functional period
# At the shift period of 10 ns the hold repair has setup slack to burn, and on top-route-d it strung ten
# delay cells on the release outputs, which took functional setup to -224.7 ps. Timed at 1 ns with
# scan_en held at 1, the same paths keep the functional setup as a bound.
# These rounds aim at 3 ps, under the 4 ps that the functional round above has given every path. At 4 ps
# a shift round on top-route-i found two endpoints 0.5 ps inside it (u_learn.reply_valid, left at 3.5 ps
# by the functional round) and strung 2,200 and then 2,434 hold cells on the reply inputs, which took
# functional setup there to -45.5 ps; at 0 ps (top-route-j) and 3 ps (top-route-k) they mend nothing
# there and the top routes at +16.7 and +16.6 ps.
set channel [open $results/hte_shift_at_func_period.sdc w]
puts $channel "set clock_period 1000\nset apb_period 10000\nset scan_enable 1\nsource constraints/hte.sdc"
close $channel
read_constraints $results/hte_shift_at_func_period.sdc {STA-9735}
set_propagated_clock [all_clocks]
repair_routed -skip_design -hold_margin 3 -extract_args [list -ext_model_file $rules]
use_mode shift
repair_routed -skip_design -hold_margin 3 -extract_args [list -ext_model_file $rules]
use_mode func

# Repair the slews of the scan_en tree
# scan_en is held constant in both modes, so the repairs above pass over its nets, but sign-off still
# holds them to the cells' slew limit. For this round alone the case analysis is lifted and the port's
# own paths are left untimed, so that only the limits are repaired.
# The round may touch the tree alone: every other net and cell is held for it. Left free, its repair of
# slews within 10% of their limit reached 3,601 cells and 4,079 buffers over the whole design, each try
# took setup to -51 ps or worse and was undone, and 296 pins of the tree stayed over their limit, the
# clock gates' enable pins of station 2 at 720 ps (top-route-j).
set block [ord::get_db_block]
set tree [dict create]
set tree_cells [dict create]
set todo [list [[$block findBTerm scan_en] getNet]]
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $tree [$net getName]]} {
    continue
  }
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict set tree_cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $tree [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $tree_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "route: scan_en tree of [dict size $tree] nets and [dict size $tree_cells] cells; [llength $held_nets] nets and [llength $held_cells] cells held"
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_routed -skip_hold -design_args {-slew_margin 10} -extract_args [list -ext_model_file $rules]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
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
