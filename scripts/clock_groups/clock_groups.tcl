# Clock groups and skew

source flow/platform.tcl
source flow/checks.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CLOCK_GROUPS_LEVEL hte]
set design [setting CLOCK_GROUPS_DEF]
set corner [setting CLOCK_GROUPS_CORNER ss]
set spef [setting CLOCK_GROUPS_SPEF]
set constraints [setting CLOCK_GROUPS_SDC constraints/${level}_func.sdc]
set views [setting CLOCK_GROUPS_VIEWS build/hte_lane/views]
set limit [setting CLOCK_GROUPS_LIMIT 30]
set judge_corner ss
set lane_master hte_lane
set tap_pattern [setting CLOCK_GROUPS_TAPS clk_tap_*]
set report [open [setting CLOCK_GROUPS_REPORT clock_groups_$corner.txt] w]
set csv [open [setting CLOCK_GROUPS_CSV clock_groups_$corner.csv] w]

# Write to the report
proc out {{line ""}} {
  puts $::report $line
}

proc note {line} {
  puts $::report $line
  puts "clock groups: $line"
}

# Stop when a section can't be made
# The flow's own fail, which read_constraints calls as well, is replaced so that the report says why it ends.
proc fail {message} {
  puts $::report "\nFAIL: $message"
  close $::report
  puts "FAIL: $message"
  exit 1
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read $what ($path)"
  }
  return $path
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

# Read a clock arrival midway between early and late
# With one corner in the session the pin's arrival properties are that corner's.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc counted {count word} {
  expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ 0.0 {*}$values]
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# Check the inputs
if {$level ni {hte hte_lane}} {
  fail "unknown level $level, not hte or hte_lane"
}
readable $design "the DEF in CLOCK_GROUPS_DEF"
readable $constraints "the constraints"
if {$spef ne ""} {
  readable $spef "the parasitics of $corner"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit $limit is not a positive number of ps"
}
set lane_arrival 0.0
if {$level eq "hte"} {
  set lane_lef [readable $views/hte_lane.lef "the lane's view"]
  set lane_lib [readable $views/hte_lane_$corner.lib "the lane's timing at $corner"]
  set channel [open [readable $views/hte_lane_$corner.arrival "the lane's register arrival at $corner"]]
  set lane_arrival [string trim [read $channel]]
  close $channel
  if {![string is double -strict $lane_arrival]} {
    fail "$views/hte_lane_$corner.arrival holds '$lane_arrival', not a time in ps"
  }
}

# Read the design
read_platform_lefs
if {$level eq "hte"} {
  read_lef $lane_lef
}
read_platform_libs [list $corner]
if {$level eq "hte"} {
  read_liberty -corner $corner $lane_lib
}
read_def $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time with propagated clocks
# The constraints are read before the tree flag and once more after it, as the tree step does, so that the
# port budgets follow the registers' mean arrival on the wires that were just read.
proc load_parasitics {} {
  if {$::spef ne ""} {
    tee -variable messages [list read_spef $::spef]
    set mismatches [regexp -all -line {STA-(1650|3366)} $messages]
    if {$mismatches > 0} {
      fail "$mismatches names in $::spef do not match the design"
    }
  } else {
    set_platform_rc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_constraints $constraints
set_propagated_clock [all_clocks]
load_parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_constraints $constraints {STA-9735}
set_propagated_clock [all_clocks]
load_parasitics
if {$spef ne ""} {
  set wires "parasitics from $spef"
} else {
  set wires "placement estimate (platform wire values, clock wires as M5)"
}

out "Clock groups of $level at [string toupper $corner]"
out
out "Design       $design"
out "Constraints  $constraints, clocks propagated"
out "Wires        $wires"
if {$level eq "hte"} {
  out "Lane views   $views, lane registers [ps $lane_arrival] ps behind the lane's clock pin"
}
out "Limit        $limit ps between registers that exchange data, judged at [string toupper $judge_corner]"
out
out "An arrival is the clock arrival at a register's clock pin, midway between early and late, in ps. A lane"
out "counts as one register at its clock pin's arrival plus the lane's register arrival."

# Find the regions
# West of the first lane is the west block, east of the last the east block. A lane's band reaches from its
# south edge down, and sideways to the middle of each channel beside it.
set regions {}
if {$level eq "hte"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] == 0} {
    fail "no instance of $lane_master in $design"
  }
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  set die [$block getDieArea]
  set first [[lindex $lanes 0] getBBox]
  set last [[lindex $lanes end] getBBox]
  dict set regions west [list [$die xMin] [$die yMin] [$first xMin] [$die yMax] "west of [[lindex $lanes 0] getName]"]
  set count [llength $lanes]
  for {set index 0} {$index < $count} {incr index} {
    set lane [lindex $lanes $index]
    set box [$lane getBBox]
    set west [$box xMin]
    set east [$box xMax]
    if {$index > 0} {
      set west [expr {([[[lindex $lanes [expr {$index - 1}]] getBBox] xMax] + [$box xMin]) / 2}]
    }
    if {$index < $count - 1} {
      set east [expr {([$box xMax] + [[[lindex $lanes [expr {$index + 1}]] getBBox] xMin]) / 2}]
    }
    dict set regions band$index [list $west [$die yMin] $east [$box yMin] "under [$lane getName], with its registers"]
    set lane_region([$lane getName]) band$index
  }
  dict set regions east [list [$last xMax] [$die yMin] [$die xMax] [$die yMax] "east of [[lindex $lanes end] getName]"]
} else {
  set die [$block getDieArea]
  dict set regions lane [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] "the whole lane"]
}

proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

out
out "Regions"
out [format "  %-10s %9s %9s %9s %9s  %s" region "x0 um" "x1 um" "y0 um" "y1 um" where]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1 where
  out [format "  %-10s %9.3f %9.3f %9.3f %9.3f  %s" $name [um $x0] [um $x1] [um $y0] [um $y1] $where]
}

# Find the clock root above a net
# The walk goes up through buffers and inverters and stops at the nearest clock gate, at a tap of the trunk,
# or at the port, where the topmost buffer names the tree.
set roots {}
proc clock_root {net} {
  global roots tap_pattern
  set key [get_full_name $net]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set root [list port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]]
  } else {
    set inst [[lindex $drivers 0] instance]
    set name [get_full_name $inst]
    set cell [get_lib_cells -of_objects $inst]
    if {[string match ICG* [get_property $inst ref_name]]} {
      set root [list gate $name]
    } elseif {[string match $tap_pattern $name]} {
      set root [list tap $name]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      set root [clock_root [get_nets -of_objects $input]]
      if {[lindex $root 0] eq "port"} {
        set root [list root $name]
      }
    } else {
      set root [list source $name]
    }
  }
  dict set roots $key $root
  return $root
}

# Find where a root stands and when its clock reaches it
proc root_place {kind name} {
  if {$kind eq "port"} {
    return [list - -]
  }
  set inst [get_cells $name]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [get_pins -of_objects $inst -filter "direction == input && is_clock"]
  }
  set arrival ""
  if {[llength $inputs] == 1} {
    set arrival [clock_arrival [lindex $inputs 0]]
  }

  # give a lane by its clock pin
  if {$kind eq "lane" && [llength $inputs] == 1} {
    set box [[sta::sta_to_db_pin [lindex $inputs 0]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst $inst] getBBox]
  }
  set where [format "(%.2f, %.2f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  list $where $arrival
}

# Collect the registers
# Macros other than the lanes (the SRAMs) are left out: their clock is set apart from the registers' on purpose.
set registers {}
set left_out 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set clocks [get_property $pin clocks]
  set arrival [clock_arrival $pin]
  if {[llength $clocks] != 1 || $arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {[$master isBlock]} {
    if {$level ne "hte" || [$master getName] ne $lane_master} {
      incr left_out
      continue
    }
    set root [list lane $name]
    set region $lane_region($name)
    set arrival [expr {$arrival + $lane_arrival}]
  } else {
    set root [clock_root [get_nets -of_objects $pin]]
    set box [$db_inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set registers $name [list $clock $root $region $arrival]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins without exactly one clock arrival, such as [lrange $unclocked 0 3]"
}
if {[dict size $registers] == 0} {
  fail "no clocked register in $design"
}
note "[counted [dict size $registers] register] at [string toupper $corner], [counted $left_out {macro clock pin}] left out"

# Group the registers by root and region
set groups {}
dict for {name entry} $registers {
  lassign $entry clock root region arrival
  dict lappend groups [list $region $clock {*}$root] $arrival
}
set group_rows {}
dict for {key arrivals} $groups {
  lassign $key region clock kind root
  lassign [stats $arrivals] low mean high
  lassign [root_place $kind $root] where root_arrival
  lappend group_rows [list $region $clock $kind $root [llength $arrivals] $low $mean $high [expr {$high - $low}] $where $root_arrival]
}
set region_order [dict keys $regions]
lappend region_order elsewhere
set group_rows [lsort -real -index 6 $group_rows]
set group_rows [lsort -command {apply {{a b} {
  expr {[lsearch $::region_order [lindex $a 0]] - [lsearch $::region_order [lindex $b 0]]}
}}} [lsort -index 1 $group_rows]]

out
out "Groups at [string toupper $corner], by region and mean arrival"
out [format "  %-9s %-5s %-5s %5s %8s %8s %8s %7s %8s  %-20s %s" region clock kind regs min mean max spread "root in" "root at (um)" root]
foreach row $group_rows {
  lassign $row region clock kind root count low mean high spread where root_arrival
  out [format "  %-9s %-5s %-5s %5d %8.1f %8.1f %8.1f %7.1f %8s  %-20s %s" $region $clock $kind $count $low $mean $high $spread \
    [ps $root_arrival] $where $root]
}
note "[llength $group_rows] groups under [llength [lsort -unique [lmap row $group_rows {lindex $row 3}]]] roots"

# Sum up each region
set region_rows {}
foreach region $region_order {
  foreach clock [lsort -unique [lmap row $group_rows {lindex $row 1}]] {
    set arrivals {}
    set means {}
    foreach row $group_rows {
      if {[lindex $row 0] eq $region && [lindex $row 1] eq $clock} {
        lappend means [list [lindex $row 6] [lindex $row 3]]
      }
    }
    if {[llength $means] == 0} {
      continue
    }
    dict for {name entry} $registers {
      lassign $entry register_clock root register_region arrival
      if {$register_region eq $region && $register_clock eq $clock} {
        lappend arrivals $arrival
      }
    }
    lassign [stats $arrivals] low mean high
    set means [lsort -real -index 0 $means]
    set gap [expr {[lindex $means end 0] - [lindex $means 0 0]}]
    dict set region_rows [list $region $clock] [list [llength $arrivals] [llength $means] $low $high [expr {$high - $low}] $gap \
      [lindex $means 0 1] [lindex $means end 1]]
  }
}

out
out "Regions at [string toupper $corner]"
out [format "  %-9s %-5s %5s %6s %8s %8s %7s %8s  %s" region clock regs groups min max spread "mean gap" "earliest and latest group"]
dict for {key row} $region_rows {
  lassign $key region clock
  lassign $row count group_count low high spread gap early late
  out [format "  %-9s %-5s %5d %6d %8.1f %8.1f %7.1f %8.1f  %s" $region $clock $count $group_count $low $high $spread $gap \
    [expr {$group_count > 1 ? "$early, $late" : "-"}]]
  puts [format "clock groups: region %s %s: %s in %s, %.1f to %.1f ps, spread %.1f ps, group means %.1f ps apart" \
    $region $clock [counted $count register] [counted $group_count group] $low $high $spread $gap]
}
if {[llength [lsearch -all -index 0 [dict keys $region_rows] elsewhere]] > 0} {
  note "some registers stand outside every region"
}

# Find the register pairs of the worst setup paths
# A path counts when it runs from one register to another on the same clock. The clock gates' enable checks,
# ports and SRAMs have no register at one end and are counted apart.
proc end_instance {end property} {
  if {[catch {get_full_name [[get_property $end $property] instance]} name]} {
    return ""
  }
  return $name
}

set pair_rows {}
if {$corner eq $judge_corner} {
  set path_count [setting CLOCK_GROUPS_PATHS 200]
  set slack_bound [setting CLOCK_GROUPS_SLACK]
  if {$slack_bound ne ""} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound -sort_by_slack]
    set chosen "every setup path with slack below $slack_bound ps"
  } else {
    set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set chosen "the worst setup paths, $path_count in each path group"
  }
  set apart {}
  foreach end $ends {
    set launch [end_instance $end startpoint]
    set capture [end_instance $end endpoint_clock_pin]
    if {![dict exists $registers $launch] || ![dict exists $registers $capture]} {
      dict incr apart "no register at one end"
      continue
    }
    lassign [dict get $registers $launch] launch_clock launch_root launch_region launch_arrival
    lassign [dict get $registers $capture] capture_clock capture_root capture_region capture_arrival
    if {$launch_clock ne $capture_clock} {
      dict incr apart "between two clocks"
      continue
    }
    set skew [expr {$capture_arrival - $launch_arrival}]
    lappend pair_rows [list [get_property $end slack] $skew $launch $launch_arrival [lindex $launch_root 1] $launch_region \
      $capture $capture_arrival [lindex $capture_root 1] $capture_region $capture_clock [expr {abs($skew)}]]
  }
  set pair_rows [lsort -real -index 0 $pair_rows]
  if {$slack_bound eq ""} {
    set pair_rows [lrange $pair_rows 0 [expr {$path_count - 1}]]
  }
  set apart_text [join [lmap {reason count} $apart {expr {"$count $reason"}}] ", "]
  if {$apart_text eq ""} {
    set apart_text none
  }
  if {[llength $pair_rows] == 0} {
    fail "no register-to-register setup path among [llength $ends] paths (left out: $apart_text)"
  }
  note "[counted [llength $pair_rows] {register pair}] from $chosen at [string toupper $corner] ([llength $ends] paths,\
 left out: $apart_text)"
  set worst [lsort -real -decreasing -index end $pair_rows]

  out
  out "Launch and capture of $chosen at [string toupper $corner]"
  out "The worst 20 of [counted [llength $pair_rows] {register pair}] by skew, the capture register's arrival less the launch register's"
  out [format "  %8s %8s %8s %8s  %s" skew slack launch capture "from \[root, region\] to \[root, region\]"]
  foreach row [lrange $worst 0 19] {
    lassign $row slack skew launch launch_arrival launch_root launch_region capture capture_arrival capture_root capture_region
    out [format "  %8.1f %8.1f %8.1f %8.1f  %s \[%s, %s\] to %s \[%s, %s\]" $skew $slack $launch_arrival $capture_arrival \
      $launch $launch_root $launch_region $capture $capture_root $capture_region]
  }
}

# Judge the pairs by the capture register's region
set verdicts {}
set over 0
if {$corner eq $judge_corner} {
  set judged {}
  foreach row $worst {
    dict lappend judged [list [lindex $row 9] [lindex $row 10]] $row
  }
  out
  out "Judgement at [string toupper $corner], limit $limit ps, by the capture register's region, with the region's worst pairs"
  dict for {key row} $region_rows {
    if {![dict exists $judged $key]} {
      dict set verdicts $key [list 0 "" 0]
      continue
    }
    set rows [dict get $judged $key]
    set skews [lmap row $rows {lindex $row end}]
    set region_over [llength [lmap skew $skews {if {$skew <= $limit} continue; set skew}]]
    set region_worst [tcl::mathfunc::max {*}$skews]
    dict set verdicts $key [list [llength $skews] [format %.1f $region_worst] $region_over]
    incr over $region_over
    set line [format "region %s %s: %s, worst %.1f ps apart, %d over %s ps" {*}$key [counted [llength $skews] pair] \
      $region_worst $region_over $limit]
    out "  $line"
    puts "clock groups: $line"
    foreach row [lrange $rows 0 4] {
      lassign $row slack skew launch launch_arrival launch_root launch_region capture capture_arrival capture_root
      if {abs($skew) > $limit} {
        out [format "    %8.1f %8.1f  %s \[%s\] to %s \[%s\]" $skew $slack $launch $launch_root $capture $capture_root]
      }
    }
  }
}

# Write the summary rows
puts $csv "corner,region,clock,registers,groups,min_ps,max_ps,spread_ps,group_mean_gap_ps,pairs,worst_pair_ps,pairs_over_limit"
dict for {key row} $region_rows {
  lassign $row count group_count low high spread gap
  set judgement {"" "" ""}
  if {[dict exists $verdicts $key]} {
    set judgement [dict get $verdicts $key]
  }
  puts $csv [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%s,%s,%s" $corner {*}$key $count $group_count $low $high $spread $gap \
    {*}$judgement]
}
close $csv

# Give the verdict
# Exit 2 marks a judged failure, so that the runner can tell it from a session that stopped (exit 1).
if {$corner ne $judge_corner} {
  out
  out "Register pairs are judged at [string toupper $judge_corner] only."
  close $report
  exit 0
}
if {$over > 0} {
  set worst_row [lindex $worst 0]
  set text [format "%d of %d register pairs more than %s ps apart at %s, worst %.1f ps from %s (%s) to %s (%s)" $over \
    [llength $pair_rows] $limit [string toupper $corner] [lindex $worst_row end] [lindex $worst_row 2] [lindex $worst_row 5] \
    [lindex $worst_row 6] [lindex $worst_row 9]]
  out "  FAIL: $text"
  puts "clock groups: judgement FAIL $text"
  close $report
  exit 2
}
set text [format "all %d register pairs within %s ps at %s, worst %.1f ps" [llength $pair_rows] $limit [string toupper $corner] \
  [lindex $worst 0 end]]
out "  PASS: $text"
puts "clock groups: judgement PASS $text"
close $report
exit 0
