# Strip floorplan check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set passes 0
set failures 0

proc pass {item detail} {
  incr ::passes
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  incr ::failures
  puts "FAIL $item: $detail"
}

proc report {item detail} {
  puts "REPORT $item: $detail"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "cannot read $what ($path)"
  }
  return $path
}

proc kit_lefs {} {
  set lef [file join [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7] lef]
  set lefs [list $lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $lef/fakeram_256x128.lef
  return $lefs
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Fill, decap and tap cells are left out of every utilization.
proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc pin_box {bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

# Area of the rows inside a box
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# Read the layouts
proc load_layouts {} {
  set ::design [readable [setting CHECK_DESIGN ""] "the top's DEF in CHECK_DESIGN"]
  set ::lane_design [readable [setting CHECK_LANE_DESIGN ""] "the lane's DEF in CHECK_LANE_DESIGN"]
  set ::lane_lef [readable [setting CHECK_LANE_LEF ""] "the lane's LEF in CHECK_LANE_LEF"]
  set ::settings [readable [setting CHECK_SETTINGS ""] "the top's settings in CHECK_SETTINGS"]
  set ::routed [expr {[setting CHECK_STAGE place] eq "final"}]
  foreach lef [kit_lefs] {
    read_lef [readable $lef "a kit LEF"]
  }
  read_lef $::lane_lef
  read_def $::design
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDefUnits]
  puts "strip check: top [$::block getName] from $::design"

  set ::lane_db [odb::dbDatabase_create]
  foreach lef [kit_lefs] {
    odb::read_lef $::lane_db $lef
  }
  odb::read_def [$::lane_db getTech] $::lane_design
  set chip [$::lane_db getChip]
  if {$chip eq "NULL"} {
    error "no design in $::lane_design"
  }
  set ::lane_block [$chip getBlock]
  puts "strip check: lane [$::lane_block getName] from $::lane_design"
}

# Check the lane's own utilization
# The floorplan sizes the lane for cells and SRAMs at 54% of its core, with the width rounded up to a
# 0.432 um step, and every later stage only adds cells (repair, clock tree, hold cells). The check allows
# half a point below for the rounding and five points above, a quarter more standard-cell area than the
# floorplan planned, beyond which the lane must be sized again.
proc check_lane_utilization {} {
  set lane_dbu [$::lane_block getDefUnits]
  set core [$::lane_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$::lane_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [cell_area $master]}]
    } elseif {[is_logic_cell $master]} {
      set cells [expr {$cells + [cell_area $master]}]
      incr count
    }
  }
  if {$count == 0 || $macros == 0} {
    fail lane_utilization "the lane's DEF holds $count standard cells and [expr {$macros > 0 ? {SRAMs} : {no SRAM}}]"
    return
  }
  set start [setting CHECK_LANE_UTILIZATION 54]
  set low [expr {$start - 0.5}]
  set high [expr {$start + 5.0}]
  set with_macros [expr {100.0 * ($cells + $macros) / $core_area}]
  set outside_macros [expr {100.0 * $cells / ($core_area - $macros)}]
  set text [format "each lane %.1f%% of the core with the SRAMs (start %s%%, allowed %.1f to %.1f), standard cells %.1f%% of the core outside the SRAMs (%d cells, %.0f um2 in %.0f um2)" \
    $with_macros $start $low $high $outside_macros $count [expr {$cells / $lane_dbu / $lane_dbu}] \
    [expr {($core_area - $macros) / $lane_dbu / $lane_dbu}]]
  if {$with_macros < $low || $with_macros > $high} {
    fail lane_utilization $text
  } else {
    pass lane_utilization $text
  }
}

# Find the lanes, west to east
proc find_lanes {} {
  set master [setting CHECK_LANE_MASTER hte_lane]
  set lanes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend lanes $inst
    }
  }
  set expected [setting CHECK_LANES 8]
  if {[llength $lanes] != $expected} {
    error "[llength $lanes] instances of $master, not $expected"
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
}

proc check_lanes {lanes} {
  set core [$::block getCoreArea]
  set band [setting CHECK_BAND 20]
  set problems {}
  set orientations {}
  set index 0
  foreach lane $lanes {
    set box [$lane getBBox]
    set name [$lane getName]
    if {![$lane isPlaced]} {
      lappend problems "$name is not placed"
    }
    if {[$lane getOrient] ne "R0"} {
      lappend orientations "$name [$lane getOrient]"
    }
    if {[$box yMax] != [$core yMax]} {
      lappend problems [format "%s ends %.3f um below the north edge" $name [um [expr {[$core yMax] - [$box yMax]}]]]
    }
    set below [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($below - $band) > 0.5} {
      lappend problems [format "%s stands on a band of %.3f um" $name $below]
    }
    if {![regexp {(\d+)} $name -> number] || $number != $index} {
      lappend problems "$name stands as lane $index from the west"
    }
    incr index
  }
  if {[llength $problems] > 0} {
    fail lanes "[join $problems {, }]"
  } else {
    pass lanes [format "%d lanes in order against the north edge on a %.2f um band" [llength $lanes] \
      [um [expr {[[[lindex $lanes 0] getBBox] yMin] - [$core yMin]}]]]
  }
  if {[llength $orientations] > 0} {
    fail lane_orientation "[join $orientations {, }], not R0"
  } else {
    pass lane_orientation "every lane R0"
  }

  # compare the lane's layout with its view in the top
  set master [[lindex $lanes 0] getMaster]
  set die [$::lane_block getDieArea]
  set lane_dbu [$::lane_block getDefUnits]
  set layout [format "%.3f x %.3f" [expr {double([$die dx]) / $lane_dbu}] [expr {double([$die dy]) / $lane_dbu}]]
  set view [format "%.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]]]
  if {$layout ne $view} {
    fail lane_view "the lane's layout is $layout um, its view in the top $view um"
  } else {
    pass lane_view "the lane's layout and its view in the top are both $view um"
  }
}

# Check the channels
# The rows stop 2 um short of each lane and narrower pieces are dropped, so a channel is plain and
# carries no cell.
proc check_channels {lanes} {
  set core [$::block getCoreArea]
  set limit [setting CHECK_CHANNEL 12]
  set widths {}
  set wide {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.3f $width]
    if {$width > $limit || $width <= 0} {
      lappend wide [format "%d to %d %.3f um" [expr {$index - 1}] $index $width]
    }
  }
  if {[llength $wide] > 0} {
    fail channels "channels outside 0 to $limit um: [join $wide {, }]"
  } else {
    pass channels "[llength $widths] channels of [join [lsort -unique $widths] {, }] um (limit $limit)"
  }
}

# Sort the cells into the regions
proc check_regions {lanes} {
  set core [$::block getCoreArea]
  set first [[lindex $lanes 0] getBBox]
  set last [[lindex $lanes end] getBBox]
  set band_top [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
  set regions [dict create \
    west [list [$core xMin] [$core yMin] [$first xMin] [$core yMax]] \
    band [list [$first xMin] [$core yMin] [$last xMax] $band_top] \
    east [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]]]
  set channels {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    lappend channels [list [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax] $band_top \
      [[[lindex $lanes $index] getBBox] xMin] [$core yMax]]
  }
  set lane_boxes [lmap lane $lanes {set box [$lane getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

  set area [dict create west 0.0 band 0.0 east 0.0]
  set count [dict create west 0 band 0 east 0]
  set in_channels {}
  set over_lanes {}
  set total 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
        lappend in_channels "[$inst getName] ([$master getName])"
        break
      }
    }
    foreach lane_box $lane_boxes {
      lassign $lane_box lx0 ly0 lx1 ly1
      if {$x0 < $lx1 && $lx0 < $x1 && $y0 < $ly1 && $ly0 < $y1} {
        lappend over_lanes "[$inst getName] ([$master getName])"
        break
      }
    }
    if {![is_logic_cell $master]} {
      continue
    }
    incr total
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    dict for {name region} $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        dict set area $name [expr {[dict get $area $name] + [cell_area $master]}]
        dict incr count $name
        break
      }
    }
  }

  # report each region
  set all_rows 0.0
  set all_cells 0.0
  dict for {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set rows [row_area {*}$region]
    set cells [dict get $area $name]
    set all_rows [expr {$all_rows + $rows}]
    set all_cells [expr {$all_cells + $cells}]
    if {$rows == 0} {
      fail regions "the $name region has no rows"
      continue
    }
    report region_$name [format "%.1f%% of its rows (%d cells, %.0f um2 in %.0f um2 of rows), %.3f x %.3f um" \
      [expr {100.0 * $cells / $rows}] [dict get $count $name] [expr {$cells / $::dbu / $::dbu}] \
      [expr {$rows / $::dbu / $::dbu}] [um [expr {$rx1 - $rx0}]] [um [expr {$ry1 - $ry0}]]]
  }
  set sorted [tcl::mathop::+ {*}[dict values $count]]
  if {$all_rows > 0} {
    report top_utilization [format "%.1f%% of all rows, %d of %d standard cells in the three regions" \
      [expr {100.0 * $all_cells / $all_rows}] $sorted $total]
  }

  if {[llength $in_channels] > 0} {
    fail channel_cells "[llength $in_channels] cells in the channels, such as [lrange $in_channels 0 3]"
  } else {
    pass channel_cells "no cell in the [llength $channels] channels"
  }
  if {[llength $over_lanes] > 0} {
    fail lane_overlap "[llength $over_lanes] cells over the lanes, such as [lrange $over_lanes 0 3]"
  } else {
    pass lane_overlap "no cell over a lane"
  }
}

# Check the strip's shape
# The plan's strip is about 14 to 1. The specification's table gives 12.1 to 1 for three-word buckets at
# 54%, and 14 to 1 would need lanes at about 46%, below the lane's own band, so the strip must lie between.
proc check_ratio {} {
  set die [$::block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set low [setting CHECK_RATIO_LOW 12.0]
  set high [setting CHECK_RATIO_HIGH 14.0]
  set text [format "%.2f to 1, %.3f x %.3f um (allowed %s to %s)" $ratio [um [$die dx]] [um [$die dy]] $low $high]
  if {$ratio < $low || $ratio > $high} {
    fail strip_ratio $text
  } else {
    pass strip_ratio $text
  }
}

# Check the ports' edges
proc check_pins {lanes} {
  set rules {req* north res* south rpl_* west sol_* west apb_* west pclk west presetn west rst_n west scan_* west
    rel_* east clk south}
  set top_chains [setting CHECK_TOP_CHAINS 16]
  set lane_chains [setting CHECK_LANE_CHAINS 8]
  set wrong {}
  set strays {}
  set unplaced {}
  set unknown {}
  set checked 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    set lane_number ""
    if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain >= $top_chains} {
      set want south
      set lane_number [expr {($chain - $top_chains) / $lane_chains}]
    }
    foreach {pattern side} [expr {$want eq "" ? $rules : {}}] {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      lappend unknown $name
      continue
    }
    set box [pin_box $bterm]
    if {[llength $box] == 0} {
      lappend unplaced $name
      continue
    }
    incr checked
    set side [pin_side $box]
    if {$side ne $want} {
      lappend wrong "$name ($side)"
    }

    # requests above their lane, results and the lane's scan ports below it
    if {[regexp {^(?:req|res)(\d+)_} $name -> number] || [set number $lane_number] ne ""} {
      set lane [$::block findInst u_lane$number]
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
      if {$lane eq "NULL"} {
        lappend strays "$name (no u_lane$number)"
      } elseif {$x < [[$lane getBBox] xMin] || $x > [[$lane getBBox] xMax]} {
        lappend strays [format "%s at x %.3f" $name [um $x]]
      }
    }
  }
  set problems {}
  if {[llength $unknown] > 0} {
    lappend problems "[llength $unknown] ports without an edge rule, such as [lrange $unknown 0 4]"
  }
  if {[llength $unplaced] > 0} {
    lappend problems "[llength $unplaced] ports without a pin, such as [lrange $unplaced 0 4]"
  }
  if {[llength $wrong] > 0} {
    lappend problems "[llength $wrong] ports on the wrong edge, such as [lrange $wrong 0 4]"
  }
  if {[llength $problems] > 0} {
    fail pins [join $problems {, }]
  } else {
    pass pins "$checked ports on their edges"
  }
  if {[llength $strays] > 0} {
    fail lane_pins "[llength $strays] request or result pins outside their lane's span, such as [lrange $strays 0 4]"
  } else {
    pass lane_pins "every request pin above its lane and every result pin below it"
  }
}

# Check the clock pin
# The floorplan puts clk on the M5 track nearest the middle, 24 nm off at most, so 1 um means it moved.
proc check_clock_pin {} {
  set bterm [$::block findBTerm clk]
  if {$bterm eq "NULL"} {
    fail clock_pin "no port clk"
    return
  }
  set box [pin_box $bterm]
  if {[llength $box] == 0} {
    fail clock_pin "clk has no pin"
    return
  }
  set die [$::block getDieArea]
  set offset [um [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]]
  set side [pin_side $box]
  set limit [setting CHECK_CLOCK_TOLERANCE 1.0]
  set text [format "clk on the %s edge, %.3f um from the middle (limit %s)" $side $offset $limit]
  if {$side ne "south" || abs($offset) > $limit} {
    fail clock_pin $text
  } else {
    pass clock_pin $text
  }
}

# Check the routing layers
# M8 and M9 carry the supply straps, so only signal wires are held to the limit.
proc check_routing_layers {} {
  set top_layer M7
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set handle [open $::settings]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {signal clock} {
    if {[regexp -line "^\\s*set_routing_layers\\s.*-$kind\\s+\\S+-(\\S+)" $text -> layer]} {
      lappend found $kind $layer
    }
  }
  if {[llength $found] != 4} {
    fail routing_layers "$::settings sets no signal and clock layers by set_routing_layers"
  } else {
    set high {}
    foreach {kind layer} $found {
      set level [expr {[$tech findLayer $layer] eq "NULL" ? -1 : [[$tech findLayer $layer] getRoutingLevel]}]
      if {$level < 0 || $level > $limit} {
        lappend high "$kind up to $layer"
      }
    }
    if {[llength $high] > 0} {
      fail routing_layers "[join $high {, }] in $::settings, above $top_layer"
    } else {
      pass routing_layers "signals up to [dict get $found signal] and clocks up to [dict get $found clock], at or below $top_layer"
    }
  }

  set wired 0
  set above {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] ([$layer getName])"
        break
      }
    }
  }
  if {[llength $above] > 0} {
    fail wires "[llength $above] nets wired above $top_layer, such as [lrange $above 0 4]"
  } elseif {$wired == 0 && $::routed} {
    fail wires "the final layout holds no routed net"
  } elseif {$wired == 0} {
    report wires "not routed yet"
  } else {
    pass wires "no signal wire above $top_layer on $wired routed nets"
  }
}

if {[catch {
  load_layouts
  check_lane_utilization
  set lanes [find_lanes]
  check_lanes $lanes
  check_channels $lanes
  check_regions $lanes
  check_ratio
  check_pins $lanes
  check_clock_pin
  check_routing_layers
} message]} {
  fail check "stopped: $message"
}

puts "strip check: $passes passed, $failures failed"
if {$failures > 0 || $passes == 0} {
  exit 1
}
exit 0
