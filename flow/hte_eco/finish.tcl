# Functional ECO: fill, checks and views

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
read_db $results/7_2_route.odb
set_platform_rc
source flow/$level/settings.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Fill the rows
# The same plain fillers as the released layout.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Check the wiring
set wiring_faults [count_wiring_faults]
detailed_route -check_only -output_drc $reports/7_final_drc.rpt
set channel [open $reports/7_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "final: $wiring_faults wiring faults, $violations router violations"
if {$violations > 0} {
  fail "final: $violations router violations are left"
}

# Walk the scan chains
# Each chain is followed from its scan_in port through buffers and the SI pins of scan flops to its scan_out
# port. A scan flop inverts (it has QN alone), so the inversion count is the number of flops plus inverters,
# given as parity as in the stitched report.
# Find the next scan flop from a net
# The search goes through buffers and inverters, breadth first, to the first SI pin of a scan flop or to the
# chain's scan_out port, so functional loads of a flop's output are passed over.
proc next_hop {net index} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach term [$current getBTerms] {
      if {[$term getName] eq "scan_out\[$index\]"} {
        return [list end "" $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list block $inst $inversions]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return {}
}

proc walk_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  set clock ""
  for {set step 0} {$step < 5000} {incr step} {
    set hop [next_hop $net $index]
    if {[llength $hop] == 0} {
      fail "final: scan chain $index stops at net [$net getName]"
    }
    lassign $hop kind inst count
    incr inversions $count
    switch $kind {
      end {
        return [list $flops $inversions $clock]
      }
      block {
        return {}
      }
      flop {
        lappend flops [$inst getName]
        incr inversions
        if {$clock eq ""} {
          set clock [clock_port [$inst findITerm CLK]]
        }
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  fail "final: scan chain $index has no end within 5000 steps"
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} {
      return [[lindex $terms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

set channel [open $results/scan_chains.txt w]
puts $channel "# chain index, ports, clock, length and inversions from scan_in to scan_out, then its flops from scan_in"
puts $channel "# walked in the ECO'd database by flow/hte_eco/finish.tcl"
set walked 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain [walk_chain $index]
  if {[llength $chain] == 0} {
    continue
  }
  lassign $chain flops inversions clock
  set length [llength $flops]
  if {$length > 1000} {
    fail "final: scan chain $index holds $length flops, over 1000"
  }
  puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock edge rise length $length inversions [expr {$inversions % 2}]"
  foreach flop $flops {
    puts $channel $flop
  }
  puts $channel end
  puts "final: scan chain $index, $length flops on $clock, inversion parity [expr {$inversions % 2}]"
  incr walked
}
close $channel
puts "final: $walked chains walked into $results/scan_chains.txt"

# Save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog $results/7_final.v
puts "final: saved $results/7_final.odb"

# Report timing on extracted parasitics
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  read_constraints constraints/${level}_$mode.sdc {STA-9735 STA-1122}
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $reports/7_final_setup_ss_$mode.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $reports/7_final_hold_ff_$mode.txt
  report_checks -path_delay min -corner ss -group_path_count 20 > $reports/7_final_hold_ss_$mode.txt
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $mode \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_limits.txt
report_design_area
