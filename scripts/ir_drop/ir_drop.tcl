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

# Check the vias on the blocks' supply pins
# A block's abstract also lists the ends of its M1 and M2 rails at its edges, which only the block's own
# grid joins and which no wire of the top reaches. Only the pin shapes on the block's highest supply
# layer are checked, each for at least one via of its net from the layer above. This is done before the
# analysis, which stops on a block that is cut off whole.
if {$level eq "hte"} {
  foreach net {VDD VSS} {
    set vias($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict lappend vias($net) [[$via getBottomLayer] getName] [$box getViaXY]
      }
    }
  }
  set checked 0
  set open 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach net {VDD VSS} {

      # Take the pin shapes on the highest layer
      set mterm [[$inst getMaster] findMTerm $net]
      if {$mterm eq "NULL"} {
        puts "ir: [$inst getName] $net has no pin, not joined by the top's grid"
        incr open
        continue
      }
      set layer ""
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set boxlayer [$box getTechLayer]
          if {$layer eq "" || [$boxlayer getRoutingLevel] > [$layer getRoutingLevel]} {
            set layer $boxlayer
            set shapes {}
          }
          if {$boxlayer eq $layer} {
            set rect [$box getBox]
            [$inst getTransform] apply $rect
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }

      # Drop shapes that lie inside another
      set straps {}
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set inside 0
        foreach other $shapes {
          lassign $other u0 v0 u1 v1
          if {$other ne $shape && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend straps $shape
        }
      }
      set straps [lsort -integer -index 1 [lsort -unique $straps]]

      # Count the vias landing on each shape
      set landed [lrepeat [llength $straps] 0]
      set total 0
      set layer_vias [expr {[dict exists $vias($net) [$layer getName]] ? [dict get $vias($net) [$layer getName]] : {}}]
      foreach point $layer_vias {
        lassign $point x y
        if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
          continue
        }
        set index 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lset landed $index [expr {[lindex $landed $index] + 1}]
            incr total
            break
          }
          incr index
        }
      }
      set missing {}
      foreach strap $straps count $landed {
        if {$count == 0} {
          lassign $strap x0 y0 x1 y1
          lappend missing [format "(%.3f, %.3f) - (%.3f, %.3f)" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
      }
      set line [format "ir: %s %s %s pins: %d of %d shapes reached by %d vias" [$inst getName] $net [$layer getName] \
        [expr {[llength $straps] - [llength $missing]}] [llength $straps] $total]
      if {[llength $missing] > 0} {
        append line ", not joined by the top's grid: [join [lrange $missing 0 2] {, }]"
        if {[llength $missing] > 3} {
          append line " and [expr {[llength $missing] - 3}] more"
        }
      }
      puts $line
      incr checked [llength $straps]
      incr open [llength $missing]
    }
  }
  puts "ir: $checked supply pin shapes of blocks, $open not joined by the top's grid"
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
