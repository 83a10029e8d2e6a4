# Functional ECO: margins of the clock branches

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set level $::env(LEVEL)

read_platform_lefs
read_platform_libs {ss ff}
set views $::env(LANE_VIEWS)
read_lef $views/hte_lane.lef
read_liberty -corner ss $views/hte_lane_ss.lib
read_liberty -corner ff $views/hte_lane_ff.lib
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc {STA-1122 STA-9735}
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Group the registers by the branch net above their leaf
# A leaf is the buffer that drives a register's clock pin, and its branch is the net on the leaf's input.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set leaf ""
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
    continue
  }
  set branch [[$leaf findITerm A] getNet]
  if {$branch eq "NULL"} {
    continue
  }
  dict lappend branches [$branch getName] [$inst getName]
}

# Take each branch's worst capture hold at FF and worst launch setup at SS
# A load added on the branch delays its registers' clocks alike, which costs the paths they capture hold
# and the paths they launch setup.
proc pin_slack {name pin kind} {
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
  if {$pins eq ""} {
    return 1e9
  }
  if {$kind eq "hold"} {
    return [expr {min([get_property $pins slack_min_rise], [get_property $pins slack_min_fall])}]
  }
  return [expr {min([get_property $pins slack_max_rise], [get_property $pins slack_max_fall])}]
}

set channel [open $results/clock_margins.txt w]
puts $channel "# branch net, registers, worst capture hold at FF (ps), worst launch setup at SS (ps)"
dict for {branch registers} $branches {
  set hold 1e9
  set setup 1e9
  foreach name $registers {
    set hold [expr {min($hold, [pin_slack $name D hold])}]
    set setup [expr {min($setup, [pin_slack $name QN setup], [pin_slack $name Q setup])}]
  }
  puts $channel [format "%s %d %.1f %.1f" $branch [llength $registers] $hold $setup]
}
close $channel
puts "eco: margins of [dict size $branches] clock branches written to $results/clock_margins.txt"

