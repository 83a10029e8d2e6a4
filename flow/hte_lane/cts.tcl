# Lane clock tree

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_platform_lefs
read_platform_libs {ss ff}
read_db $results/5_place.odb
read_constraints constraints/hte_lane_func.sdc
set_platform_rc
source flow/hte_lane/settings.tcl
set_platform_dont_use

# Free the delay cells for hold repair
# The platform's bar on every name with xp in it also takes the hold cells HB1xp67 to HB4xp67, and plain
# buffers need two or three cells for the delay of one of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# Take the SRAMs off the clock
# The tree builder would put the SRAMs on a tree of their own and balance it against the registers. They are
# hung on the register tree afterwards, at a tap that clocks them the planned amount early.
set clock_net [$block findNet clk]
foreach inst [macro_insts] {
  [$inst findITerm clk] disconnect
}

# Build the register tree
# Sinks are clustered within 10 um, because larger clusters let leaf buffers at the mouth of a channel drive
# registers 40 um up it, with clock slews near 90 ps at SS.
set_wire_rc -clock -layer M5

# Estimate wires by the extraction rules
# The platform's wire values read setup about 115 ps better than the rules do on this lane, and global
# routes read worse again, so every repair from here on works on the rules' estimate. The rules are read
# after the clock wire setting, which would otherwise take the estimates back to wire values.
use_extraction_rules $platform_dir/rcx_patterns.rules
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -max_slew 45 -max_sink_slew 55 -sink_clustering_size 20 -sink_clustering_max_diameter 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check that every clock gate got a tree
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set output [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  set loads [llength [get_pins -of_objects $output -filter "direction == input"]]
  if {$loads > 20} {
    fail "clock gate [get_full_name $gate] drives $loads pins without a tree"
  }
}
puts "cts: every clock gate drives a tree"

# Read a clock arrival midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Hang each SRAM pair on the tree
# Each pair gets a buffer in its channel, beside the clock pins at the top of the macros. Its input joins the
# tree net that reaches a tree buffer within 60 um at the advance plus the new buffer's own delay ahead of
# the registers' mean at SS. Two correction rounds follow with the buffer delay that was measured.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk ss]
set advance 100.0
set target [expr {$register_mean - $advance}]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set pin [get_pins [$inst getName]/A]
    lappend taps [list $inst [clock_arrival $pin ss]]
  }
}
set macro_buffer BUFx6f_ASAP7_75t_L
set macro_master [[ord::get_db] findMaster $macro_buffer]
set pairs {}
foreach inst [macro_insts] {
  regexp {(\d+)} [$inst getName] -> index
  dict lappend pairs [expr {$index / 2}] $inst
}

proc nearest_tap {x y wanted} {
  global taps dbu
  set best {}
  set best_cost 1e9
  foreach entry $taps {
    lassign $entry inst arrival
    lassign [$inst getLocation] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    if {$distance > 60} {
      continue
    }
    set cost [expr {abs($arrival - $wanted) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  if {$best eq ""} {
    fail "no tree buffer within 60 um of ($x, $y)"
  }
  return $best
}

set buffer_delay 20.0
dict for {pair macros} $pairs {
  set xs {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  set xs [lsort -integer $xs]
  set x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set y [expr {[[[lindex $macros 0] getBBox] yMax] + round(1.0 * $dbu)}]
  set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$pair]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$pair]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $macros {
    [$inst findITerm clk] connect $net
  }
  set delay $buffer_delay
  for {set round 0} {$round < 3} {incr round} {
    set tap [nearest_tap $x $y [expr {$target - $delay}]]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$tap findITerm A] getNet]
    estimate_parasitics -placement
    set tap_arrival [clock_arrival [get_pins [$buffer getName]/A] ss]
    set arrival [clock_arrival [get_pins [[lindex $macros 0] getName]/clk] ss]
    set delay [expr {$arrival - $tap_arrival}]
    puts [format "cts: pair %d round %d tap %s, SRAM clock at %.1f ps, %.1f ps ahead at SS" \
      $pair $round [$tap getName] $arrival [expr {$register_mean - $arrival}]]
  }
}
global_connect
detailed_placement

# Report the arrivals
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  foreach inst [macro_insts] {
    set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
    puts [format "cts: %s SRAM %s clock at %.1f ps, registers' mean %.1f ps, %.1f ps ahead" \
      $corner [$inst getName] $arrival $mean [expr {$mean - $arrival}]]
  }
}
report_clock_skew > $reports/5_1_cts_skew.txt
report_clock_latency -corner ss >> $reports/5_1_cts_skew.txt
report_clock_latency -corner ff >> $reports/5_1_cts_skew.txt

# Take the port budgets from the tree
# The budgets count from the registers' mean arrival, which the constraints read once the tree is built.
read_constraints constraints/hte_lane_func.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair setup and hold in the functional mode
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5

# Repair hold in the shift mode
# The scan hops from one flop straight to the next are timed only with scan_en held at 1.
read_constraints constraints/hte_lane_shift.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

# Recover setup in the functional mode
# The hold cells push other cells aside, which costs setup on some paths.
read_constraints constraints/hte_lane_func.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

# Check both modes
set cells_after_hold [llength [$block getInsts]]
check_placement -verbose
read_constraints constraints/hte_lane_shift.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shift_hold [worst_slack -min]
report_checks -path_delay min -group_path_count 10 > $reports/5_1_cts_hold_shift.txt
read_constraints constraints/hte_lane_func.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $reports/5_1_cts_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $reports/5_1_cts_hold_ff.txt
report_checks -path_delay min -corner ss -group_path_count 20 > $reports/5_1_cts_hold_ss.txt
report_design_area
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "cts: hold WNS %.1f ps at FF, %.1f ps at SS, %.1f ps in shift" \
  [worst_slack -min -corner ff] [worst_slack -min -corner ss] $shift_hold]
puts "cts: [expr {$cells_before_hold - $cells_before}] cells added by design and setup repair, [expr {$cells_after_hold - $cells_before_hold}] by hold repair"

# Save
write_db $results/5_1_cts.odb
write_def $results/5_1_cts.def
puts "cts: saved $results/5_1_cts.odb"
