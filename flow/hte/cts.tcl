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
proc trunk_buffer {name x input {y ""}} {
  global block trunk_master trunk_row trunk_buffers trunk_nets
  if {$y eq ""} {
    set y $trunk_row
  }
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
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
# lane's clock pin alone, the other the top's registers nearest to that lane. That one feeds two taps, one
# for the plain registers and one for the clock gates, so that each can be delayed on its own.
set repeater_span [expr {110.0 * $dbu}]
# Give the west block a node of its own
# Its registers and gates are fed from the middle of the block, off the net that feeds lane 0's node,
# so their trees start where they are and not under lane 0, 160 um east. A tree rooted there made
# the west block's clock gates 180 ps late on their own.
proc west_node {x input} {
  global block dbu top_net tap_net gate_net trunk_row
  set west_edge [tcl::mathfunc::min {*}[lmap inst [macro_insts] {[$inst getBBox] xMin}]]
  set middle [expr {$west_edge / 2}]
  set height [[$block getDieArea] yMax]
  set row [expr {round($height / 2.0 / (0.27 * $dbu)) * round(0.27 * $dbu)}]
  set feed [trunk_buffer clk_west_feed $x $input]
  set top_net(w) [trunk_buffer clk_top_w $middle $feed]
  set tap_net(w) [trunk_buffer clk_tap_w $middle $top_net(w) $row]
  set gate_net(w) [trunk_buffer clk_gate_w $middle $top_net(w) $row]
}

proc trunk_branch {name x input pins} {
  global repeater_span lane_net top_net tap_net gate_net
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
    set top_net($index) [trunk_buffer clk_top_$index $middle $net]
    set tap_net($index) [trunk_buffer clk_tap_$index $middle $top_net($index)]
    set gate_net($index) [trunk_buffer clk_gate_$index $middle $top_net($index)]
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

# Feed the west block from the clock pin
# The west block's registers stand behind deeper gated trees than the lanes', so its node has to be reached
# ahead of lane 0's. It hangs on the clock pin through repeaters of its own, at most 110 um apart, and the
# lanes' trunk is delayed behind the branch point where the west block is late. Fed from lane 0's node and
# then from ever further up the trunk, the west block ended on a wire of some 400 um whose delay did not
# shrink at FF like the cells' did, so it was clocked 40 ps after the port budgets' reference at SS and
# 190 ps after it at FF, and hold repair at FF cost 130 ps of setup at SS (top-route-d).
set trunk_root [lindex $trunk_buffers 0]
set west_edge [tcl::mathfunc::min {*}[lmap inst [macro_insts] {[$inst getBBox] xMin}]]
set west_middle [expr {$west_edge / 2}]
set segments [expr {max(1, int(ceil(abs($clock_x - $west_middle) / $repeater_span)))}]
set net $clock_net
for {set segment 1} {$segment < $segments} {incr segment} {
  set at [expr {round($clock_x + ($west_middle - $clock_x) * double($segment) / $segments)}]
  set net [trunk_buffer clk_west_r$segment $at $net]
}
west_node $west_middle $net
puts "cts: west block fed from the clock pin through [expr {$segments - 1}] repeaters"
puts "cts: trunk of [llength $trunk_buffers] buffers from the clock pin to $lane_count lane pins"

# Hang the top's registers on the nearest lane node
# West block registers go to the west node and east block registers to lane 7's. Clock gates take the
# node's gate tap and registers its register tap.
set moved {}
set west_edge [tcl::mathfunc::min {*}[lmap inst [macro_insts] {[$inst getBBox] xMin}]]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best w
  set best_distance [expr {$x < $west_edge ? -1 : 1e18}]
  foreach pin $lane_pins {
    lassign $pin index lane_iterm pin_x
    if {abs($x - $pin_x) < $best_distance} {
      set best_distance [expr {abs($x - $pin_x)}]
      set best $index
    }
  }
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gate_net($best)
  } else {
    $iterm connect $tap_net($best)
  }
  dict incr moved $best
}
dict for {index count} [lsort -stride 2 -dictionary -index 0 $moved] {
  puts "cts: $count clock pins on node $index"
}
if {[llength [$clock_net getITerms]] != 2} {
  fail "clk still drives [expr {[llength [$clock_net getITerms]] - 2}] pins besides the trunk and the west block's feed"
}

# Route the trunk wide
# Double width and spacing on the trunk nets, which run up to 110 um along the band. The last net to
# each lane pin keeps the default rule: it is a short rise from the node, and the lane's pin window has
# room for one plain wire only, which left three wires' demand in one track under the pins of lanes 2
# and 7 (top-route-c).
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
foreach net $trunk_nets {
  if {![string match clk_lane_*_net [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
global_connect
detailed_placement

# Split the large clock gates
# A gate's registers are clocked through the gate and the tree below it, so a gate of 141 registers (a CAM
# entry's key or a drop-queue slot) clocked them 130 ps after its clock pin, where a gate of 12 registers
# took 60 ps and the plain registers none. Each gate of more than 24 registers is cloned until every copy
# clocks at most 20 registers that stand together, which it drives without a buffer between. The clones
# share the gate's clock, enable and test enable, so the function is the same. Every gate then stands at
# the middle of its registers.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set parts [expr {int(ceil([llength $loads] / double($limit)))}]
  set cut [expr {int(ceil($parts / 2.0)) * [llength $loads] / $parts}]
  concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_loads [lrange $sorted $cut end] $limit]
}
proc place_at_loads {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 24} {
    set groups [split_loads $loads 20]
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$number"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setPlacementStatus PLACED
      place_at_loads $clone
      incr clones
    }
  }
  place_at_loads $gate
}
detailed_placement
puts "cts: [llength $gates] clock gates placed at their registers, $clones clones added to large gates"

# Build the register trees
# Each tap net gets a tree of its own, and so does every clock gate's output and the APB clock, because
# the tree builder only builds below the nets that it is given. The trunk itself stays as placed.
set tree_nets {}
foreach index [lsort -dictionary [array names tap_net]] {
  lappend tree_nets [$tap_net($index) getName] [$gate_net($index) getName]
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

# Find the registers and clock gates below a clock net
# The walk goes down through the tree's buffers and stops at register clock pins and at clock gates.
proc clock_loads {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  list $registers $gates
}

# Read the mean clock arrival of up to 24 registers spread over a list
proc sampled_arrival {iterms scene} {
  set count [llength $iterms]
  set step [expr {max(1, $count / 24)}]
  set sum 0.0
  set taken 0
  for {set i 0} {$i < $count} {incr i $step} {
    set iterm [lindex $iterms $i]
    set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/CLK] $scene]}]
    incr taken
  }
  expr {$sum / $taken}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

# Put delay buffers in front of a clock input pin
# The buffers stand at the pin's cell and detailed placement moves them to free sites nearby.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_serial 0
proc delay_clock_pin {iterm count} {
  global block delay_master delay_serial
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set upstream [$iterm getNet]
    set delay [odb::dbInst_create $block $delay_master clk_balance_$delay_serial]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_balance_${delay_serial}_net]
    $net setSigType CLOCK
    incr delay_serial
    $iterm disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $iterm connect $net
  }
}

# Balance the clock gates against the plain registers
# The tree builder builds the tree below every clock gate on its own and never weighs one against another,
# so registers behind one gate of the west block were clocked up to 236 ps after those behind another,
# and the CAM's compare paths failed by that much. Under each lane node, every group (the plain registers
# of the register tap, and the registers behind each clock gate) is delayed to the latest group's mean
# arrival at SS, within 10 ps: a group behind a gate by buffers in front of the gate's clock pin, the plain
# registers by buffers in front of the register tap's buffer. The latest group of the first round stays the
# target. Each round adds at most six buffers to a group, for two thirds of its gap at the delay that its
# own buffers gave so far, because chasing the latest group of every round crept later by 7 ps a round.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set buffer_delay 0.0
set balance_count 0
proc group_registers {group index} {
  global tap_net
  if {$group eq "plain"} {
    lassign [clock_loads $tap_net($index)] registers
  } else {
    lassign [clock_loads [[$group findITerm GCLK] getNet]] registers
  }
  return $registers
}
foreach index [concat w [lmap pin $lane_pins {lindex $pin 0}]] {
  set groups {}
  lassign [clock_loads $tap_net($index)] registers
  if {[llength $registers] > 0} {
    lappend groups plain
  }
  lassign [clock_loads $gate_net($index)] - gates
  foreach gate $gates {
    if {[llength [group_registers $gate $index]] > 0} {
      lappend groups $gate
    }
  }
  if {[llength $groups] == 0} {
    continue
  }
  set target ""
  set added {}
  set previous {}
  for {set round 0} {$round < 10} {incr round} {
    set means {}
    foreach group $groups {
      dict set means $group [sampled_arrival [group_registers $group $index] ss]
    }
    if {$target eq ""} {
      set target [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
    }
    set goal [dict get $means $target]
    puts [format "cts: node %s, round %d: %d groups from %.1f to %.1f ps at SS, target %.1f ps" \
      $index $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $goal]
    set gains {}
    dict for {group count} $added {
      set shift [expr {[dict get $means $group] - [dict get $previous $group] - ($goal - [dict get $previous $target])}]
      dict set own_delay $group [expr {max(3.0, $shift / $count)}]
      lappend gains [expr {$shift / $count}]
    }
    if {$buffer_delay == 0.0 && [llength $gains] > 0} {
      set gains [lsort -real $gains]
      set buffer_delay [expr {max(5.0, [lindex $gains [expr {[llength $gains] / 2}]])}]
      puts [format "cts: one delay buffer adds %.1f ps at SS" $buffer_delay]
    }
    set added {}
    dict for {group mean} $means {
      set gap [expr {$goal - $mean}]
      if {$gap <= 10.0} {
        continue
      }
      if {[info exists own_delay] && [dict exists $own_delay $group]} {
        set delay [dict get $own_delay $group]
      } else {
        set delay $buffer_delay
      }
      set count [expr {$delay > 0 ? max(1, min(6, int(0.67 * $gap / $delay))) : 1}]
      if {$group eq "plain"} {
        delay_clock_pin [[driver_of $tap_net($index)] findITerm A] $count
      } else {
        delay_clock_pin [$group findITerm CLK] $count
      }
      dict set added $group $count
      incr balance_count $count
    }
    if {[dict size $added] == 0} {
      break
    }
    set previous $means
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  unset -nocomplain own_delay
}
puts "cts: $balance_count delay buffers added to balance the clock gates"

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
# The lane's registers run behind the lane's clock pin by the arrival its view gives. The top's side of
# the node is delayed by clock buffers in front of its buffer until the station's registers arrive within
# 10 ps of the lane's at SS, or the lane's pin by buffers in front of its own buffer where the station is
# the later.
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
      set buffer [driver_of $top_net($index)]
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

# Match the west block to lane 0
# The west block's registers exchange data with lane 0's station, which runs with lane 0 and with the
# stations east of it. While the west block is late, the lanes' trunk is delayed behind its root, which
# moves every lane, station and the east block together; while it is early, its own node is delayed.
# Delaying lane 0 alone put its station 87 ps after station 1.
set lane0_iterm [lindex [lindex $lane_pins 0] 1]
for {set round 0} {$round < 12} {incr round} {
  lassign [clock_loads $tap_net(w)] west_pins
  lassign [clock_loads $gate_net(w)] - west_gates
  foreach gate $west_gates {
    lassign [clock_loads [[$gate findITerm GCLK] getNet]] gated
    set west_pins [concat $west_pins $gated]
  }
  set west_mean [sampled_arrival $west_pins ss]
  set lane_mean [expr {[clock_arrival [get_pins [[$lane0_iterm getInst] getName]/clk] ss] + $lane_arrival(ss)}]
  set gap [expr {$lane_mean - $west_mean}]
  puts [format "cts: west block registers at %.1f ps, lane 0 registers at %.1f ps at SS, gap %.1f ps" \
    $west_mean $lane_mean $gap]
  if {abs($gap) <= 10.0} {
    break
  }
  set count [expr {max(1, min(6, int(0.67 * abs($gap) / $buffer_delay)))}]
  if {$gap < 0} {
    delay_clock_pin [$trunk_root findITerm A] $count
    puts "cts: lanes' trunk delayed by $count buffers"
  } else {
    delay_clock_pin [[driver_of $top_net(w)] findITerm A] $count
  }
  incr delay_count $count
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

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

# Keep the hold cells to hold repair
# Slew and setup repair took the hold cell HB1xp67 as a buffer: on the reset path into core_ready a
# slew buffer and four rebuffers of it drove long wires, which read 11.8 ps of slack on the placement's
# estimate and -184.6 ps at global route (top-route-m). The hold cells are barred while the design and
# setup are repaired and freed for hold repair alone.
proc hold_cells {state} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {$state eq "free"} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

# Repair setup and hold in the functional mode
set cells_before [llength [$block getInsts]]
hold_cells barred
repair_design
repair_timing -setup -setup_margin 10
set cells_before_hold [llength [$block getInsts]]
hold_cells free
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
hold_cells barred
repair_timing -setup -setup_margin 10
hold_cells free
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
