# Top ECO on the routed layout
# The last misses that sign-off reads on the routed top are mended one by one from flow/hte/eco_fixes.tcl,
# which scripts/eco/top_fixes.py writes from a sign-off run: a hold cell before each endpoint that misses
# hold or, where the path starts at an input port, lies within the margin that flat timing needs (a smaller
# step where the setup slack is short), and a cell of the same function with at least twice the drive for the driver of each pin over its
# slew limit (one step up, BUFx3 to BUFx4, left _51214_/A at 325.3 ps against 320 ps on top-route-l).
# The new and resized cells are legalized in place, and the router wires their nets again.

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
read_db $results/5_3_route.odb
set ::clock_tree_built 1
read_constraints constraints/hte_func.sdc {STA-1122 STA-9735}
set_propagated_clock [all_clocks]
set_platform_rc
source flow/hte/settings.tcl
set_platform_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
source flow/hte/eco_fixes.tcl

# Put a hold cell before each listed endpoint, next to it
# eco_hold takes the HB1xp67; eco_hold_small, for port endpoints with less setup slack to give, a BUFx2 in
# SLVT, which costs about half the setup for about half the hold (scripts/eco/top_fixes.py).
if {![info exists eco_hold_small]} {
  fail "eco: flow/hte/eco_fixes.tcl has no eco_hold_small list; write it again with scripts/eco/top_fixes.py"
}
set added 0
set abutted 0
proc add_hold_cells {entries cell label} {
  global block
  upvar added added abutted abutted
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} {
    fail "eco: no library cell $cell"
  }
  foreach {name slack} $entries {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "eco: no pin $name"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      fail "eco: no pin $name in the database"
    }
    # A lane pin that a port stands on has no top wire to take a cell: the lane pads its own hold there.
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      puts [format "eco: left %s, a lane pin that a port stands on (hold %.1f ps in the run that listed it)" $name [expr {$slack * 1000}]]
      incr abutted
      continue
    }
    set box [$iterm getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] -buffer_name eco_hold -net_name eco_hold
    puts [format "eco: %s before %s at (%.2f, %.2f) um (hold %.1f ps in the run that listed it)" $label $name $x $y [expr {$slack * 1000}]]
    incr added
  }
}
add_hold_cells $eco_hold HB1xp67_ASAP7_75t_R "hold cell"
add_hold_cells $eco_hold_small BUFx2_ASAP7_75t_SL "small hold step"

# Size up the driver of each listed pin's net, to at least twice its drive
set resized 0
foreach {name slew} $eco_slew {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "eco: no pin $name"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "eco: the net of $name has no single driver"
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fraction suffix vt]} {
    fail "eco: can't read the drive of $master"
  }
  set stronger ""
  foreach size {2 3 4 5 6 8 10 12 16} {
    if {$size < 2 * $drive} {
      continue
    }
    foreach candidate [list ${base}x${size}${suffix}_ASAP7_75t_$vt ${base}x${size}_ASAP7_75t_$vt ${base}x${size}f_ASAP7_75t_$vt] {
      set cells [get_lib_cells -quiet */$candidate]
      if {[llength $cells] > 0} {
        set stronger $candidate
        break
      }
    }
    if {$stronger ne ""} {
      break
    }
  }
  if {$stronger eq ""} {
    fail "eco: $master, the driver of $name, has no stronger cell"
  }
  replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
  puts [format "eco: %s from %s to %s, the driver of %s (slew %.1f ps in the run that listed it)" [get_full_name $inst] $master $stronger $name [expr {$slew * 1000}]]
  incr resized
}
puts "eco: $added hold cells added, $abutted lane pins under ports left, $resized drivers sized up"

# Legalize and wire the changed nets
detailed_placement
check_placement -verbose
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
set channel [open $reports/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $violations router violations"

# Report timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  read_constraints constraints/hte_$mode.sdc {STA-9735 STA-1122}
  set_propagated_clock [all_clocks]
  puts [format "eco: %s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}

# Save
write_db $results/5_4_eco.odb
puts "eco: saved $results/5_4_eco.odb"
