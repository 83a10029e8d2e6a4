# Static IR drop of one level at the virus power

source flow/platform.tcl
set level $::env(IR_LEVEL)
set work $::env(IR_WORK)
set supply 0.7
set sram_read_mw 3.0
set sram_idle_mw 0.3

# Read the layout
read_platform_lefs
if {$level eq "hte"} {
  read_lef $::env(IR_LANE_LEF)
}
read_platform_libs {tt}
if {$level eq "hte"} {
  read_liberty -corner tt $::env(IR_LANE_LIB)
}
read_db $::env(IR_DATABASE)
read_sdc constraints/${level}_func.sdc
set_platform_rc
set block [ord::get_db_block]
puts "ir: $level from $::env(IR_DATABASE)"

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the analysis. The value is the one that the sign-off
# command takes for both layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Set every instance's power
# Each standard cell draws its power from the flat virus run times the factor. Every SRAM draws its read
# power for the share of cycles with its enable high and its idle power for the rest, an estimate. A lane
# in the top draws its cells' and SRAMs' power. Activity is zeroed first, so that nothing is left at the
# default activity.
set factor $::env(IR_FACTOR)
set_power_activity -global -activity 0
set_power_activity -input -activity 0
set lane_power {}
set sram_power {}
set channel [open $::env(IR_LEVELS)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name value
  switch $kind {
    lane {
      dict set lane_power $name $value
    }
    sram {
      set power [expr {($sram_idle_mw + ($sram_read_mw - $sram_idle_mw) * $value) * 1e-3}]
      dict set sram_power $name $power
      regexp {^(u_lane\d+)/} $name -> lane
      dict set lane_power $lane [expr {[dict get $lane_power $lane] + $power}]
    }
  }
}
close $channel
set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 $lane_power] 0]
set lane [expr {[info exists ::env(IR_LANE_INSTANCE)] ? $::env(IR_LANE_INSTANCE) : $busiest}]
if {$level eq "hte_lane"} {
  puts "ir: the lane takes the power of $lane, the busiest instance"
}

set expected 0.0
set count 0
set channel [open $::env(IR_INSTANCES)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name power
  if {$level eq "hte"} {
    if {[string first / $name] >= 0} {
      continue
    }
  } elseif {![regsub "^$lane/" $name {} name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ir: no instance $name in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $power}] -corner tt
  set expected [expr {$expected + $factor * $power}]
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr count
  }
}
close $channel
if {$level eq "hte"} {
  dict for {name power} $lane_power {
    set_pdnsim_inst_power -inst $name -power [expr {$factor * $power}] -corner tt
    set expected [expr {$expected + $factor * $power}]
    puts [format "ir: %s draws %.3f mW at %.2f times, its SRAMs estimated" $name [expr {1000 * $factor * $power}] $factor]
  }
} else {
  dict for {name power} $sram_power {
    if {[regsub "^$lane/" $name {} local]} {
      set_pdnsim_inst_power -inst $local -power [expr {$factor * $power}] -corner tt
      set expected [expr {$expected + $factor * $power}]
      puts [format "ir: SRAM %s draws %.3f mW at %.2f times (estimate)" $local [expr {1000 * $factor * $power}] $factor]
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts [format "ir: %d of %d standard cells given the power of the flat virus run, %.3f mW in all at %.2f times" \
  $count $cells [expr {1000 * $expected}] $factor]
if {$count < $cells} {
  puts "ir: [expr {$cells - $count}] standard cells have no power of their own"
  exit 1
}

# Write the sources
# The top is fed at the bumps' points on its M9 straps, each as a pad of 16 um. The lane is fed on its M6
# pins every 8.64 um, the pitch of the top's M7 straps that land on them.
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set points {}
  if {$level eq "hte"} {
    set text [read [set sources [open $::env(IR_SOURCES)]]]
    close $sources
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\\s*$" $text -> list]} {
      puts "ir: no sources.$net in $::env(IR_SOURCES)"
      exit 1
    }
    foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      lappend points [list $x $y 16.0]
    }
  } else {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
          for {set x [expr {[$box xMin] / double($dbu) + 4.32}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 8.64}]} {
            lappend points [list $x $y $width]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    puts "ir: no source points for $net"
    exit 1
  }
  set channel [open $work/${level}_$net.vsrc w]
  foreach point $points {
    lassign $point x y size
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $channel
  puts "ir: $net fed at [llength $points] points"
}

# Analyze each rail
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner tt
  tee -variable report [list analyze_power_grid -net $net -corner tt -vsrc $work/${level}_$net.vsrc \
    -voltage_file $work/${level}_$net.csv -error_file $work/${level}_$net.errors]
  if {![regexp -line {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*(m?V)} $report -> drop unit]} {
    puts "ir: no worst drop in the report of $net"
    exit 1
  }
  if {$unit eq "mV"} {
    set drop [expr {$drop / 1000.0}]
  }
  if {![regexp -line {Total power\s*:\s*([-0-9.eE+]+)} $report -> analyzed] || abs($analyzed - $expected) > 0.01 * $expected} {
    puts [format "ir: the analysis took %s W, not the %.4e W set" [expr {[info exists analyzed] ? $analyzed : "no"}] $expected]
    exit 1
  }
  puts [format "ir: %s %s worst drop %.3f mV, %.3f%% of %.1f V, at %.2f times the virus power" \
    $level $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $factor]
}
puts "ir: $level done"
