# Standard-cell power of bench runs

source flow/platform.tcl
set work $::env(POWER_WORK)
set begin_ps [expr {$::env(POWER_BEGIN_NS) * 1000}]
set end_ps [expr {$::env(POWER_END_NS) * 1000}]
set lanes 8

# Read the design
read_platform_libs {tt}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design hte
read_sdc constraints/hte_func.sdc
proc read_parasitics {} {
  global lanes
  read_spef -corner tt $::env(POWER_TOP_SPEF)
  for {set lane 0} {$lane < $lanes} {incr lane} {
    read_spef -corner tt -path u_lane$lane $::env(POWER_LANE_SPEF)
  }
}
tee -variable messages read_parasitics
if {[regexp {STA-1650|STA-3366} $messages]} {
  puts "power: the parasitics do not match the netlists"
  exit 1
}
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
puts "power: hte with $lanes lanes and [llength $macros] SRAMs, parasitics read"

# Write the power of every standard cell
# The report gives watts for each instance, and every cell must be found in it.
proc write_instance_power {cells path} {
  tee -variable report [list report_power -corner tt -digits 6 -instances $cells]
  set channel [open $path w]
  set count 0
  foreach {line total name} [regexp -all -inline -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $report] {
    if {[string is double -strict $total]} {
      puts $channel "$name\t$total"
      incr count
    }
  }
  close $channel
  if {$count != [llength $cells]} {
    puts "power: read $count of [llength $cells] instances from the instance report"
    exit 1
  }
}

# Read the groups of a power report
proc power_groups {} {
  tee -variable report {report_power -corner tt -digits 6}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      puts "power: no $group line in the power report"
      exit 1
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return $groups
}

foreach run [split $::env(POWER_RUNS)] {
  set vcd $work/$run.vcd

  # Read the activity
  tee -variable messages [list read_vcd -scope hte_tb/dut -begin_time $begin_ps -end_time $end_ps $vcd]
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated] || $annotated == 0} {
    puts "power: $run: no pin activity read from $vcd"
    exit 1
  }
  tee -variable counts {report_activity_annotation}
  regexp -line {^unannotated\s+(\d+)} $counts -> missing
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "power: %s: %d pins annotated from cycles %d to %d (%.1f%%), %d not" \
    $run $annotated $::env(POWER_BEGIN_NS) $::env(POWER_END_NS) $share $missing]
  if {$share < 95.0} {
    puts "power: $run: under 95% of the pins annotated"
    exit 1
  }

  # Report the groups
  report_power -corner tt > $work/${run}_power.txt
  set groups [power_groups]
  set total [lindex [dict get $groups Total] 3]
  set macro [lindex [dict get $groups Macro] 3]
  set cells [expr {$total - $macro}]
  foreach group {Sequential Combinational Clock Macro} {
    puts [format "power: %s: %-13s %8.3f mW" $run $group [expr {1000 * [lindex [dict get $groups $group] 3]}]]
  }
  puts [format "power: %s: standard cells %.3f mW (total %.3f mW less the SRAMs' %.3f mW)" \
    $run [expr {1000 * $cells}] [expr {1000 * $total}] [expr {1000 * $macro}]]
  set channel [open $work/${run}_cells.txt w]
  puts $channel [format "%.6e" $cells]
  close $channel

  # Split the virus power by level
  # Every standard cell's power and each SRAM's share of enabled cycles go to the IR analysis.
  if {$run ne "virus"} {
    continue
  }
  set leaf_cells [get_cells -filter "ref_name != fakeram_256x128 && ref_name != hte_lane" *]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set leaf_cells [concat $leaf_cells [get_cells -filter "ref_name != fakeram_256x128" u_lane$lane/*]]
  }
  write_instance_power $leaf_cells $work/virus_instances.tsv
  set channel [open $work/virus_instances.tsv]
  set sums {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name power
    set level [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "hte"}]
    dict set sums $level [expr {[dict exists $sums $level] ? [dict get $sums $level] + $power : $power}]
  }
  close $channel
  set split [tcl::mathop::+ {*}[dict values $sums]]
  if {abs($split - $cells) > 0.001 * $cells} {
    puts [format "power: virus: the cells add up to %.3f mW, the groups to %.3f mW" [expr {1000 * $split}] [expr {1000 * $cells}]]
    exit 1
  }
  set channel [open $work/virus_levels.tsv w]
  dict for {level power} $sums {
    puts $channel [format "%s\t%s\t%.6e" [expr {$level eq "hte" ? "top" : "lane"}] $level $power]
    puts [format "power: virus: %-8s standard cells %.3f mW" $level [expr {1000 * $power}]]
  }
  foreach macro $macros {
    set enable [get_pins -of_objects $macro -filter "name == ce_in"]
    puts $channel [format "sram\t%s\t%s" [get_full_name $macro] [lindex [get_property $enable activity] 1]]
  }
  close $channel
  puts "power: virus: [llength $leaf_cells] cells in $work/virus_instances.tsv, split by level in $work/virus_levels.tsv"
}

puts "power: done"
