# Functional ECO: routing and repair

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set level $::env(LEVEL)

read_platform_lefs
read_platform_libs {ss ff}
if {$level eq "hte"} {
  set views $::env(LANE_VIEWS)
  read_lef $views/hte_lane.lef
  read_liberty -corner ss $views/hte_lane_ss.lib
  read_liberty -corner ff $views/hte_lane_ff.lib
}
read_db $results/7_1_edit.odb
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc {STA-1122 STA-9735}
set_propagated_clock [all_clocks]
set_platform_rc
source flow/$level/settings.tcl
set_platform_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
weigh_timing_against_area 10
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
use_extraction_rules $rules
source $results/eco_lists.tcl

proc use_mode {mode} {
  global level
  read_constraints constraints/${level}_$mode.sdc {STA-9735}
  set_propagated_clock [all_clocks]
}

# Read the released cells
set released [dict create]
set channel [open $results/eco_released.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set released [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Lock the released cells in their places
# The routed repair legalizes the cells it adds, and left free it had moved eleven released neighbours by a
# site (eco-trial-2), which the frozen placement does not allow.
proc lock_released {} {
  global block released
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {} {
  global block released
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [lindex [dict get $released $name] 0]
    }
  }
}

proc count_moved {} {
  global block released
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      lassign [dict get $released $name] status x y orient
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        incr moved
      }
    }
  }
  return $moved
}

# Free the wires of every net whose pins changed
# Their old wiring runs to pins that the edit took away, or stops short of the new readers.
set freed 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "eco: wires of $freed changed nets freed"

# Route the new and changed nets
# Global routing gives every net its guides again, the new nets their first. Without guides the detailed
# router took the top's 3,400 changed nets one at a time and had not ended its first pass after 30 minutes.
# The detailed router keeps every sound wire and routes the rest. It also shifts cells by a site or two for
# pin access, which it leaves locked cells out of.
lock_released
global_route -allow_congestion -congestion_report_file $reports/7_2_grt_congestion.rpt -verbose
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
unlock_released
puts "eco: [count_moved] released cells moved after routing"
extract_parasitics -for_timing -ext_model_file $rules
use_mode func
puts [format "eco: routed, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]

# Hold every released cell and every net with no new cell on it
proc hold_released {} {
  global block released held_nets held_cells
  set held_nets {}
  set held_cells {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $released [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  puts "eco: [llength $held_nets] nets and [llength $held_cells] cells held"
}

proc free_released {} {
  global held_nets held_cells
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
}

# Repair the new cells on extracted parasitics in both modes
# The rounds follow the level's own routing stage. At the top: functional setup and hold with 4 ps of hold
# margin, then shift hold timed at the functional period and at its own, with 3 ps. In the lane: 10 ps of
# setup and 8 ps of hold margin in each mode, with the port buffers kept.
hold_released
lock_released
if {$level eq "hte"} {
  repair_routed -setup_margin 5 -hold_margin 4 -extract_args [list -ext_model_file $rules]
  puts "eco: [count_moved] released cells moved after the functional repair"
  read_constraints $::env(SHIFT_AT_FUNC_SDC) {STA-9735}
  set_propagated_clock [all_clocks]
  repair_routed -skip_design -hold_margin 3 -extract_args [list -ext_model_file $rules]
  use_mode shift
  repair_routed -skip_design -hold_margin 3 -extract_args [list -ext_model_file $rules]
} else {
  repair_routed -setup_margin 10 -hold_margin 8 -repair_args {-skip_buffer_removal} -extract_args [list -ext_model_file $rules]
  puts "eco: [count_moved] released cells moved after the functional repair"
  use_mode shift
  repair_routed -skip_design -hold_margin 8 -extract_args [list -ext_model_file $rules]
}
use_mode func
unlock_released
free_released
set moved [count_moved]
if {$moved > 0} {
  fail "eco: $moved released cells moved in repair"
}
puts "eco: no released cell moved"

# Mend hold on the released endpoints that the ECO left short
# New wires beside the west clock trunk delay the clocks of the west block by about 1.3 ps at FF, which
# left u_broadcast.done_q[7] at -0.3 ps in sign-off (top-eco12-6) while this stage read +1.6 ps. At the
# top, released endpoints within 6 ps of hold at FF that keep 20 ps of setup at SS take hold cells on their
# own data net. The reply inputs keep under 20 ps of setup and are left as they are.
if {$level eq "hte"} {
  extract_parasitics -for_timing -ext_model_file $rules
  use_mode func
  hold_released
  set short_ends 0
  foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 500 -endpoint_path_count 1 -slack_max 6] {
    set pin [lindex [[$end path] pins] 0]
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $setup < 20.0} {
      continue
    }
    set inst [$iterm getInst]
    if {![dict exists $released [$inst getName]]} {
      continue
    }
    [$iterm getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    incr short_ends
    puts [format "eco: released endpoint %s, hold %.1f ps at FF, setup %.1f ps at SS" [get_full_name $pin] \
      [expr {[$end slack] * 1e12}] $setup]
  }
  if {$short_ends > 0} {
    lock_released
    repair_routed -skip_design -hold_margin 6 -setup_margin 5 -extract_args [list -ext_model_file $rules]
    unlock_released
  }
  free_released
  set moved [count_moved]
  if {$moved > 0} {
    fail "eco: $moved released cells moved in the hold repair"
  }
  puts "eco: $short_ends released endpoints took hold repair"
}

# Report routed timing
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  use_mode $mode
  report_checks -path_delay max -corner ss -group_path_count 20 > $reports/7_2_route_setup_ss_$mode.txt
  report_checks -path_delay min -corner ff -group_path_count 20 > $reports/7_2_route_hold_ff_$mode.txt
  puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}
use_mode func

# Route again the nets whose wiring loops
# The repair rounds mend wires piece by piece, and one net of the first ECO route came out with a loop on M2.
tee -variable wiring {count_wiring_faults}
set looped 0
foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $wiring] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr looped
  }
}
if {$looped > 0} {
  puts "eco: $looped nets with a wiring loop routed again"
  lock_released
  detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
  unlock_released
  set faults [count_wiring_faults]
  if {$faults > 0} {
    fail "eco: $faults wiring faults are left"
  }
}

# Swap the cells of paths that miss setup to a faster threshold voltage
# Routing the changed nets moves the wires of their neighbours, and in the lane's ECO a released path lost
# 17 ps on the added wire load. A faster cell of the same footprint keeps every place and wire. The swaps
# stop at the path's launching register, so no register or clock cell changes.
proc faster_master {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# Hold slack at FF of the worst path through a cell's output
proc hold_through {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -corner ff -through $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [[lindex $paths 0] slack]
}

# Tell whether a path runs from a register to a register, from its pins listed from the endpoint back
proc from_register {pins} {
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      return 0
    }
    if {[regexp {^(DFF|SDF)} [[$inst liberty_cell] name]] && [$pin is_driver]} {
      return 1
    }
  }
  return 0
}

# Only paths between registers take swaps, and a swap is kept only while every path through the cell keeps
# 8 ps of hold at FF. The port paths are held to budgets on both sides: swaps on the reply key's input
# paths left rpl_key[10] at -4.2 ps of hold in sign-off and rpl_key[17] at -8.2 ps in flat timing, where
# this stage read 8 ps or more.
proc swap_faster {target} {
  global hold_floor
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max $target]
    set round_swaps 0
    foreach end $ends {
      set pins [[$end path] pins]
      if {![from_register $pins]} {
        continue
      }
      foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || ![$pin is_driver]} {
          continue
        }
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} {
          break
        }
        set master [$cell name]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
          break
        }
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[hold_through $name] < $hold_floor} {
          continue
        }
        replace_cell [get_cells $name] [get_lib_cells $faster]
        if {[hold_through $name] < $hold_floor} {
          replace_cell [get_cells $name] [get_lib_cells $master]
          continue
        }
        puts "eco: $name from $master to $faster"
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swapped
}

extract_parasitics -for_timing -ext_model_file $rules
use_mode func
set hold_floor 8e-12
set swapped [swap_faster 5]
puts [format "eco: %d cells swapped to a faster threshold voltage, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $swapped [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
foreach mode {func shift} {
  use_mode $mode
  report_checks -path_delay max -corner ss -group_path_count 20 > $reports/7_2_route_setup_ss_$mode.txt
  report_checks -path_delay min -corner ff -group_path_count 20 > $reports/7_2_route_hold_ff_$mode.txt
  puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}
use_mode func

detailed_route -check_only -output_drc $reports/7_2_route_drc.rpt
set moved [count_moved]
if {$moved > 0} {
  fail "eco: $moved released cells moved"
}
set channel [open $reports/7_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $violations router violations"

# Save
write_db $results/7_2_route.odb
puts "eco: saved $results/7_2_route.odb"
