# Floorplan and scan check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
set passes 0

proc pass {item detail} {
  incr ::passes
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  incr ::failures
  puts "FAIL $item: $detail"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# read the design
proc load_design {} {
  set design [setting CHECK_DESIGN ""]
  if {$design eq "" || ![file readable $design]} {
    error "no readable design in CHECK_DESIGN ($design)"
  }
  if {[string match *.odb $design]} {
    read_db $design
  } else {
    set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lef]
    set default_lefs [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef \
      $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram_256x128.lef]
    foreach lef [setting CHECK_LEFS $default_lefs] {
      if {![file readable $lef]} {
        error "cannot read LEF $lef"
      }
      read_lef $lef
    }
    read_def $design
  }
  puts "floorplan check: read $design"
}

# Read the flow's variables from a make include or a Tcl settings file.
proc read_settings {path} {
  set values [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=\s*(.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    } elseif {[regexp {^set\s+(?:::)?(?:env\()?([A-Z][A-Z0-9_]*)\)?\s+(.*)$} $line -> name value]} {
      dict set values $name [string trim [string trim $value] "\"{}"]
    } elseif {[regexp {^set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]} {
      dict set values MAX_ROUTING_LAYER $layer
    }
  }
  close $handle
  return $values
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc pin_box {bterm} {
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0 || [$box dx] == 0 && [$box dy] == 0} {
    return {}
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_side {bterm} {
  set box [pin_box $bterm]
  if {[llength $box] == 0} {
    return none
  }
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

proc signal_bterms {} {
  set result {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend result $bterm
  }
  return $result
}

# Check every port against the first matching rule of pattern and side.
proc check_pin_sides {rules} {
  set wrong {}
  set unplaced {}
  set checked 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      continue
    }
    incr checked
    set side [pin_side $bterm]
    if {$side eq "none"} {
      lappend unplaced $name
    } elseif {$side ne $want} {
      lappend wrong "$name ($side, not $want)"
    }
  }
  if {[llength $unplaced] > 0} {
    fail pins "[llength $unplaced] ports have no placed pin, such as [lrange $unplaced 0 4]"
  }
  if {[llength $wrong] > 0} {
    fail pins "[llength $wrong] ports on the wrong edge, such as [lrange $wrong 0 4]"
  }
  if {$checked == 0} {
    fail pins "no port matched the edge rules"
  } elseif {[llength $unplaced] == 0 && [llength $wrong] == 0} {
    pass pins "$checked ports on their edges"
  }
}

proc check_clock_pin {name tolerance} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail clock_pin "no port $name"
    return
  }
  set box [pin_box $bterm]
  if {[llength $box] == 0} {
    fail clock_pin "$name has no placed pin"
    return
  }
  set die [$::block getDieArea]
  set offset [um [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
  set side [pin_side $bterm]
  if {$side ne "south" || $offset > $tolerance} {
    fail clock_pin [format "%s on the %s edge, %.2f um from the middle (limit %.1f)" $name $side $offset $tolerance]
  } else {
    pass clock_pin [format "%s on the south edge, %.2f um from the middle" $name $offset]
  }
}

proc check_routing_layers {settings top_layer} {
  set limit [layer_level $top_layer]
  if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail routing_layers "the settings give no MAX_ROUTING_LAYER"
  } else {
    set value [dict get $settings MAX_ROUTING_LAYER]
    set level [layer_level $value]
    if {$level < 0} {
      fail routing_layers "MAX_ROUTING_LAYER $value is no routing layer"
    } elseif {$level > $limit} {
      fail routing_layers "MAX_ROUTING_LAYER $value is above $top_layer"
    } else {
      pass routing_layers "MAX_ROUTING_LAYER $value, at or below $top_layer"
    }
  }

  # look for wires above the limit
  set signal_wires 0
  set high {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr signal_wires
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "[$net getName] ([$layer getName])"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "[$net getName] ([$layer getName])"
          break
        }
      }
    }
  }
  if {[llength $high] > 0} {
    fail wires "[llength $high] nets are wired above $top_layer, such as [lrange [lsort -unique $high] 0 4]"
  } else {
    pass wires "no wire above $top_layer ($signal_wires routed signal nets)"
  }
}

proc single_input {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $master]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers and inverters to the SI pins and scan_out
# ports it reaches, with the inversions on the way.
proc scan_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend sinks [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst $inversions]
          }
        } elseif {[single_input [$inst getMaster]]} {
          set step [string match *INV* [[$inst getMaster] getName]]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [list [$out getNet] [expr {$inversions + $step}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc read_chain_report {path} {
  set chains [dict create]
  set handle [open $path]
  set current ""
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain (\d+) \S+ \S+ clock (\S+) edge \S+ length (\d+) inversions (\d+)$} $line -> index clock length parity]} {
      set current $index
      dict set chains $index [dict create clock $clock length $length parity $parity flops {}]
    } elseif {$line eq "end"} {
      set current ""
    } elseif {$current ne ""} {
      dict with chains $current {
        lappend flops $line
      }
    } else {
      close $handle
      error "cannot parse the chain report line: $line"
    }
  }
  close $handle
  return $chains
}

proc check_scan {expected max_length sync_pattern enable_port report_path} {
  set on_chain [dict create]
  set report {}
  if {$report_path ne ""} {
    if {![file readable $report_path]} {
      fail scan_report "cannot read $report_path"
    } else {
      set report [read_chain_report $report_path]
      if {[dict size $report] != $expected} {
        fail scan_report "$report_path lists [dict size $report] chains, not $expected"
      }
    }
  }

  for {set index 0} {$index < $expected} {incr index} {
    set in_term [$::block findBTerm "scan_in\[$index\]"]
    set out_name "scan_out\[$index\]"
    if {$in_term eq "NULL" || [$::block findBTerm $out_name] eq "NULL"} {
      fail scan_chain "no port scan_in\[$index\] or $out_name"
      continue
    }

    # walk the chain from its scan_in port
    set flops {}
    set clocks [dict create]
    set inversions 0
    set net [$in_term getNet]
    set ending ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set ending "a net with [llength $sinks] scan loads after [llength $flops] flops"
        break
      }
      lassign [lindex $sinks 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        set ending $object
        break
      }
      if {[dict exists $on_chain $object]} {
        set ending "a loop or a shared flop at [$object getName]"
        break
      }
      dict set on_chain $object $index
      lappend flops $object
      incr inversions
      dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
      set net [[$object findITerm QN] getNet]
    }

    set length [llength $flops]
    set problems {}
    if {$ending ne $out_name} {
      lappend problems "ends at $ending, not at $out_name"
    }
    if {$length == 0} {
      lappend problems "holds no flop"
    }
    if {$length > $max_length} {
      lappend problems "has $length flops, over $max_length"
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
      lappend problems "mixes clocks {[dict keys $clocks]}"
    }
    if {$length > 0 && [string match $sync_pattern [plain_name [[lindex $flops end] getName]]]} {
      lappend problems "ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    if {[dict exists $report $index] && $ending eq $out_name} {
      set listed [dict get $report $index]
      set names [lmap flop $flops {$flop getName}]
      if {[dict get $listed flops] ne $names} {
        lappend problems "differs from the order in the chain report"
      }
      if {[dict get $listed parity] != $inversions % 2} {
        lappend problems "inverts [expr {$inversions % 2}] times mod 2, the report says [dict get $listed parity]"
      }
    }
    if {[llength $problems] > 0} {
      fail scan_chain "chain $index [join $problems {, }]"
    } else {
      pass scan_chain "chain $index, $length flops on [dict keys $clocks], scan_in\[$index\] to $out_name, inversion parity [expr {$inversions % 2}]"
    }
  }

  # every flop on a chain, enabled by the port
  set enable_net [[$::block findBTerm $enable_port] getNet]
  set off_chain {}
  set plain {}
  set unenabled {}
  set total 0
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
      if {![dict exists $on_chain $inst]} {
        lappend off_chain [$inst getName]
      }
      set se_net [[$inst findITerm SE] getNet]
      while {$se_net ne "NULL" && $se_net ne $enable_net} {
        set driver NULL
        foreach iterm [$se_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![single_input [$driver getMaster]]} {
          set se_net NULL
          break
        }
        set se_net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set se_net [$iterm getNet]
          }
        }
      }
      if {$se_net eq "NULL"} {
        lappend unenabled [$inst getName]
      }
    } elseif {[is_plain_flop $inst]} {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $plain] > 0} {
    fail scan_flops "[llength $plain] flip-flops are no scan flops, such as [lrange $plain 0 2]"
  }
  if {[llength $off_chain] > 0} {
    fail scan_flops "[llength $off_chain] of $total scan flops are on no chain, such as [lrange $off_chain 0 2]"
  }
  if {[llength $unenabled] > 0} {
    fail scan_enable "[llength $unenabled] scan flops have SE apart from $enable_port, such as [lrange $unenabled 0 2]"
  } else {
    pass scan_enable "SE of all $total scan flops comes from $enable_port"
  }
  if {$total == 0} {
    fail scan_flops "the design has no scan flop"
  } elseif {[llength $plain] == 0 && [llength $off_chain] == 0} {
    pass scan_flops "all $total scan flops are on the $expected chains"
  }
}

proc core_box {} {
  return [$::block getCoreArea]
}

proc check_lane {settings} {
  set core [core_box]
  set core_area [expr {double([$core dx]) * [$core dy]}]

  # utilization of cells and macros
  set area 0.0
  set macros {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set target [setting CHECK_UTILIZATION 54]
  set tolerance [setting CHECK_UTILIZATION_TOLERANCE 3]
  set text [format "%.1f%% of the core (target %s +- %s)" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail utilization $text
  } else {
    pass utilization $text
  }

  # one row of macros, in pairs facing a channel
  set expected_macros [setting CHECK_MACROS 8]
  if {[llength $macros] != $expected_macros} {
    fail macros "[llength $macros] macros, not $expected_macros"
    return
  }
  set unplaced {}
  foreach inst $macros {
    if {![$inst isPlaced]} {
      lappend unplaced [plain_name [$inst getName]]
    }
  }
  if {[llength $unplaced] > 0} {
    fail macros "unplaced macros: $unplaced"
    return
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set rows [lsort -unique [lmap m $macros {[$m getBBox] yMin}]]
  if {[llength $rows] != 1} {
    fail macro_row "macros stand at [llength $rows] heights: [lmap y $rows {um $y}] um"
  } else {
    pass macro_row "all $expected_macros macros at y = [um [lindex $rows 0]] um"
  }
  set channel [setting CHECK_CHANNEL 20]
  set channel_tolerance [setting CHECK_CHANNEL_TOLERANCE 2]
  for {set pair 0} {$pair < $expected_macros / 2} {incr pair} {
    set west [lindex $macros [expr {2 * $pair}]]
    set east [lindex $macros [expr {2 * $pair + 1}]]
    set orients "[$west getOrient] [$east getOrient]"
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set names "[plain_name [$west getName]] and [plain_name [$east getName]]"
    if {$orients ne "MY R0"} {
      fail macro_orientation "pair $pair ($names) is $orients, not MY R0"
    } else {
      pass macro_orientation "pair $pair MY R0"
    }
    if {abs($gap - $channel) > $channel_tolerance} {
      fail macro_channel [format "pair %d channel %.2f um (target %s +- %s)" $pair $gap $channel $channel_tolerance]
    } else {
      pass macro_channel [format "pair %d channel %.2f um" $pair $gap]
    }
  }

  # the west half holds way 0
  set index_pattern [setting CHECK_MACRO_INDEX {g_macro\[(\d+)\]}]
  set strays {}
  set position 0
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    if {![regexp $index_pattern $name -> index]} {
      lappend strays "$name (no index)"
    } elseif {($index < $expected_macros / 2) != ($position < $expected_macros / 2)} {
      lappend strays $name
    }
    incr position
  }
  if {[llength $strays] > 0} {
    fail macro_ways "macros outside their way's half: $strays"
  } else {
    pass macro_ways "way 0 (macros 0 to [expr {$expected_macros / 2 - 1}]) in the west half"
  }

  check_keepouts $macros
  check_pin_sides {req_* north res_* south wr_* south gl_* south stat_* south clk south rst_n south scan_* south}
  check_clock_pin clk [setting CHECK_CLOCK_TOLERANCE 3]
  check_routing_layers $settings M6
}

# A keep-out is a halo, a placement blockage or a strip without rows next
# to each side of a macro, sampled every micron along the side.
proc check_keepouts {macros} {
  set width [expr {round([setting CHECK_KEEPOUT 0.5] * $::dbu)}]
  set step $::dbu
  set blockages {}
  foreach blockage [$::block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set rows [lmap row [$::block getRows] {$row getBBox}]
  set core [core_box]
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set probes {}
    set inset [expr {$width / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend probes [list $x [expr {[$box yMin] - $inset}]] [list $x [expr {[$box yMax] + $inset}]]
    }
    for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
      lappend probes [list [expr {[$box xMin] - $inset}] $y] [list [expr {[$box xMax] + $inset}] $y]
    }
    set misses 0
    foreach probe $probes {
      lassign $probe x y
      if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
        continue
      }
      if {$halo ne "NULL" && $x >= [$box xMin] - [$halo xMin] && $x <= [$box xMax] + [$halo xMax] \
          && $y >= [$box yMin] - [$halo yMin] && $y <= [$box yMax] + [$halo yMax]} {
        continue
      }
      set covered 0
      foreach blocked $blockages {
        if {$x >= [$blocked xMin] && $x <= [$blocked xMax] && $y >= [$blocked yMin] && $y <= [$blocked yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set covered 1
        foreach row $rows {
          if {$x > [$row xMin] && $x < [$row xMax] && $y > [$row yMin] && $y < [$row yMax]} {
            set covered 0
            break
          }
        }
      }
      if {!$covered} {
        incr misses
      }
    }
    if {$misses > 0} {
      lappend open "[plain_name [$inst getName]] ($misses um)"
    }
  }
  if {[llength $open] > 0} {
    fail keepouts "cells can be placed against [llength $open] macros: [lrange $open 0 3]"
  } else {
    pass keepouts "every macro has a keep-out on each side"
  }
}

proc check_top {settings} {
  set die [$::block getDieArea]
  set core [core_box]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {$ratio < 13.0 || $ratio > 15.0} {
    fail strip_ratio [format "%.2f to 1, outside 13 to 15" $ratio]
  } else {
    pass strip_ratio [format "%.2f to 1" $ratio]
  }

  # lanes against the north edge, above the band
  set lane_master [setting CHECK_LANE_MASTER hte_lane]
  set lanes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] != 8} {
    fail lanes "[llength $lanes] instances of $lane_master, not 8"
    return
  }
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  set band [setting CHECK_BAND 20]
  set band_tolerance [setting CHECK_BAND_TOLERANCE 1]
  set channel_limit [setting CHECK_LANE_CHANNEL 12]
  set previous ""
  set index 0
  foreach lane $lanes {
    set box [$lane getBBox]
    set problems {}
    if {[$lane getOrient] ne "R0"} {
      lappend problems "orientation [$lane getOrient]"
    }
    if {[$box yMax] != [$core yMax]} {
      lappend problems [format "top edge %.2f um below the core's" [um [expr {[$core yMax] - [$box yMax]}]]]
    }
    set lane_band [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($lane_band - $band) > $band_tolerance} {
      lappend problems [format "band below it %.2f um" $lane_band]
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > $channel_limit} {
        lappend problems [format "channel to the west %.2f um" $gap]
      }
    }
    if {[llength $problems] > 0} {
      fail lanes "lane $index ([plain_name [$lane getName]]) [join $problems {, }]"
    } else {
      pass lanes "lane $index R0 against the north edge"
    }
    set previous $lane
    incr index
  }

  # ports of each lane sit above or below it
  set misplaced {}
  foreach bterm [signal_bterms] {
    if {![regexp {^(req|res)(\d)_} [$bterm getName] -> kind number]} {
      continue
    }
    set box [pin_box $bterm]
    if {[llength $box] == 0} {
      continue
    }
    set lane_box [[lindex $lanes $number] getBBox]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {$x < [$lane_box xMin] || $x > [$lane_box xMax]} {
      lappend misplaced [$bterm getName]
    }
  }
  if {[llength $misplaced] > 0} {
    fail lane_pins "[llength $misplaced] request or result pins outside their lane's span, such as [lrange $misplaced 0 4]"
  } else {
    pass lane_pins "request and result pins over their lanes"
  }
  check_pin_sides {req* north res* south rpl_* west sol_* west apb_* west pclk west presetn west rel_* east clk south rst_n west scan_* west}
  check_clock_pin clk [setting CHECK_CLOCK_TOLERANCE 3]
  check_routing_layers $settings M7
}

if {[catch {
  load_design
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set level [setting CHECK_LEVEL [$block getName]]

  set settings_path [setting CHECK_SETTINGS ""]
  if {$settings_path eq "" || ![file readable $settings_path]} {
    error "no readable settings file in CHECK_SETTINGS ($settings_path)"
  }
  set settings [read_settings $settings_path]
  puts "floorplan check: level $level, settings $settings_path ([dict size $settings] variables)"

  switch $level {
    hte_lane {
      check_lane $settings
      set chains [setting CHECK_SCAN_CHAINS 8]
    }
    hte {
      check_top $settings
      set chains [setting CHECK_SCAN_CHAINS 13]
    }
    default {
      error "unknown level $level"
    }
  }
  check_scan $chains [setting CHECK_SCAN_MAX 1000] [setting CHECK_SYNC_PATTERN {*first_stage*}] \
    [setting CHECK_SCAN_ENABLE scan_en] [setting CHECK_SCAN_REPORT ""]
} message]} {
  fail check "stopped: $message"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0 || $passes == 0} {
  exit 1
}
exit 0
