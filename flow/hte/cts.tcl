# Top clock tree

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
read_db $results/5_place.odb
read_constraints constraints/hte_func.sdc
set_platform_rc
source flow/hte/settings.tcl
set_platform_dont_use

# Spend area on slack
# At the repair's own weighing, one percent of the period was worth barely more than one percent of area, so
# it stopped with the CAM compares and drop-queue loads of the west block short by 150 ps, while the block
# was 56% full.
weigh_timing_against_area 10

# Free the delay cells for hold repair
# The platform's bar on every name with xp in it also takes the hold cells HB1xp67 to HB4xp67.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
use_extraction_rules $platform_dir/rcx_patterns.rules

# Read the lanes' register arrival behind their clock pin
foreach corner {ss ff} {
  set channel [open $views/hte_lane_$corner.arrival]
  set lane_arrival($corner) [string trim [read $channel]]
  close $channel
  puts "cts: lane registers at $lane_arrival($corner) ps behind the clock pin at $corner"
}

# Find the lanes' clock pins, west to east
set clock_net [$block findNet clk]
set lane_pins {}
foreach inst [macro_insts] {
  regexp {(\d+)} [$inst getName] -> index
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  lappend lane_pins [list $index $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_pins [lsort -integer -index 0 $lane_pins]
set lane_count [llength $lane_pins]
if {$lane_count != 8} {
  fail "expected 8 lanes, found $lane_count"
}

# Place a clock buffer in the band
# Trunk buffers stand on the band's middle row. Detailed placement later moves them only by a site or two.
set trunk_row [expr {round(9.72 * $dbu)}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_buffers {}
set trunk_nets {}
proc trunk_buffer {name x input} {
  global block trunk_master trunk_row trunk_buffers trunk_nets
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $trunk_row
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lappend trunk_buffers $buffer
  lappend trunk_nets $net
  return $net
}

# Build one branch of the trunk
# A branch runs from x to the middle of its lanes, with a repeater at least every 110 um, and splits in two
# there until it reaches a single lane. Both halves of every split are mirror images, so every lane pin sees
# the same buffers and the same length of wire. A lane's node has two buffers side by side: one drives the
# lane's clock pin alone, the other the top's registers nearest to that lane through a tree of their own.
set repeater_span [expr {110.0 * $dbu}]
proc trunk_branch {name x input pins} {
  global repeater_span lane_net tap_net
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 2]
  }
  set middle [expr {round(double($sum) / [llength $pins])}]
  set length [expr {abs($middle - $x)}]
  set segments [expr {max(1, int(ceil($length / $repeater_span)))}]
  set net $input
  for {set segment 1} {$segment < $segments} {incr segment} {
    set at [expr {round($x + ($middle - $x) * double($segment) / $segments)}]
    set net [trunk_buffer ${name}_r$segment $at $net]
  }
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] index iterm
    set lane_net($index) [trunk_buffer clk_lane_$index $middle $net]
    $iterm disconnect
    $iterm connect $lane_net($index)
    set tap_net($index) [trunk_buffer clk_tap_$index $middle $net]
    return
  }
  set node [trunk_buffer ${name} $middle $net]
  set half [expr {[llength $pins] / 2}]
  trunk_branch ${name}_w $middle $node [lrange $pins 0 [expr {$half - 1}]]
  trunk_branch ${name}_e $middle $node [lrange $pins $half end]
}

# Build the trunk from the clock pin
set clock_pin [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend sinks $iterm
  }
}
trunk_branch clk_trunk $clock_x $clock_net $lane_pins
puts "cts: trunk of [llength $trunk_buffers] buffers from the clock pin to $lane_count lane pins"

# Hang the top's registers on the nearest lane node
# West block registers go to lane 0's node and east block registers to lane 7's.
set moved {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best 0
  set best_distance 1e18
  foreach pin $lane_pins {
    lassign $pin index lane_iterm pin_x
    if {abs($x - $pin_x) < $best_distance} {
      set best_distance [expr {abs($x - $pin_x)}]
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect $tap_net($best)
  dict incr moved $best
}
dict for {index count} [lsort -stride 2 -integer -index 0 $moved] {
  puts "cts: $count clock pins on lane $index's register tap"
}
if {[llength [$clock_net getITerms]] != 1} {
  fail "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the trunk"
}

# Route the trunk wide
# Double width and spacing on the trunk nets, which run up to 110 um along the band.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement

# Build the register trees
# Each tap net gets a tree of its own, and so does every clock gate's output and the APB clock, because
# the tree builder only builds below the nets that it is given. The trunk itself stays as placed.
set tree_nets {}
foreach index [lsort -integer [array names tap_net]] {
  lappend tree_nets [$tap_net($index) getName]
}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]
}
lappend tree_nets pclk
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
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

# Find each lane's station registers
# A station's registers, and its stage of every acknowledge chain, carry the lane's index in their names.
proc station_registers {index} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^g_station\\\\?\\\[$index\\\\?\\\]" $name] && ![regexp "^u_acks\\..*stage\\\\?\\\[$index\\\\?\\\]" $name]} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      lappend found [get_pins $name/CLK]
    }
  }
  return $found
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Match each band station to its lane
# The lane's registers run behind the lane's clock pin by the arrival its view gives. The station's tap is
# delayed by clock buffers in front of its tap buffer until the station's registers arrive within 10 ps of
# the lane's at SS, or the lane's pin by buffers in front of its own buffer where the station is the later.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}
set delay_count 0
foreach pin $lane_pins {
  lassign $pin index lane_iterm pin_x
  set station [station_registers $index]
  if {[llength $station] == 0} {
    fail "no registers found for lane $index's station"
  }
  for {set round 0} {$round < 8} {incr round} {
    set lane_mean [expr {[clock_arrival [get_pins [[$lane_iterm getInst] getName]/clk] ss] + $lane_arrival(ss)}]
    set station_mean [mean_arrival $station ss]
    set gap [expr {$lane_mean - $station_mean}]
    puts [format "cts: lane %d registers at %.1f ps, station's %d registers at %.1f ps at SS, gap %.1f ps" \
      $index $lane_mean [llength $station] $station_mean $gap]
    if {abs($gap) <= 10.0} {
      break
    }
    if {$gap > 0} {
      set buffer [driver_of $tap_net($index)]
    } else {
      set buffer [driver_of $lane_net($index)]
    }
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    set delay [odb::dbInst_create $block $delay_master clk_delay_${index}_$round]
    lassign [$buffer getLocation] bx by
    $delay setLocation $bx $by
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_${index}_${round}_net]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $input connect $net
    incr delay_count
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "cts: $delay_count delay buffers added to match the stations to their lanes"

# Report the arrivals
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  foreach pin $lane_pins {
    lassign $pin index lane_iterm
    set arrival [clock_arrival [get_pins [[$lane_iterm getInst] getName]/clk] $corner]
    puts [format "cts: %s lane %d clock pin at %.1f ps, its registers at %.1f ps, top registers' mean %.1f ps" \
      $corner $index $arrival [expr {$arrival + $lane_arrival($corner)}] $mean]
  }
}
report_clock_skew > $reports/5_1_cts_skew.txt
report_clock_latency -corner ss >> $reports/5_1_cts_skew.txt
report_clock_latency -corner ff >> $reports/5_1_cts_skew.txt

# Take the port budgets from the tree
read_constraints constraints/hte_func.sdc {STA-9735}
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
read_constraints constraints/hte_shift.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

# Recover setup in the functional mode
read_constraints constraints/hte_func.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

# Check both modes
set cells_after_hold [llength [$block getInsts]]
check_placement -verbose
read_constraints constraints/hte_shift.sdc {STA-9735}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shift_hold [worst_slack -min]
report_checks -path_delay min -group_path_count 10 > $reports/5_1_cts_hold_shift.txt
read_constraints constraints/hte_func.sdc {STA-9735}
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
