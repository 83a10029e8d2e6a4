# Band crossing and track count

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "cannot read $what ($path)"
  }
  return $path
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc progress {text} {
  puts "band count: $text"
  flush stdout
}

# Read the layout
set design [readable [setting BAND_DESIGN ""] "the top's DEF in BAND_DESIGN"]
set lane_lef [readable [setting BAND_LANE_LEF ""] "the lane's LEF in BAND_LANE_LEF"]
set out_dir [setting BAND_DIR build/own_checks/band_count]
set stem [setting BAND_STEM [file rootname [file tail $design]]]
set kit [file join [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7] lef]
set lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit/fakeram_256x128.lef $lane_lef
foreach lef $lefs {
  read_lef [readable $lef "a LEF"]
}
progress "reading $design"
read_def $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $design"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
file mkdir $out_dir

# Find the lanes, the band and the cuts
# The lanes are the block instances of the macros that the lane's LEF defines.
set handle [open $lane_lef]
set lane_masters [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $handle]]
close $handle
set lane_masters [lmap {line name} $lane_masters {set name}]
set lanes {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $lane_masters} {
    lappend lanes $inst
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "unplaced instances: [llength $unplaced], such as [lrange $unplaced 0 2]"
}
if {[llength $lanes] < 2} {
  error "[llength $lanes] block instances of [join $lane_masters {, }] in $design, the strip needs at least two lanes"
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set die [$block getDieArea]
set band_y0 [$die yMin]
set band_y1 [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set band_x0 [[[lindex $lanes 0] getBBox] xMin]
set band_x1 [[[lindex $lanes end] getBBox] xMax]
if {$band_y1 <= $band_y0} {
  error "the lanes stand on the south edge, no band"
}
progress [format "%d lanes (%s), band %.3f um high from y %.3f, %.3f um long from x %.3f" \
  [llength $lanes] [[[lindex $lanes 0] getMaster] getName] [um [expr {$band_y1 - $band_y0}]] [um $band_y0] \
  [um [expr {$band_x1 - $band_x0}]] [um $band_x0]]

set cuts [list [list "west edge" $band_x0]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  lappend cuts [list "channel [expr {$index - 1}]-$index" [expr {([$west xMax] + [$east xMin]) / 2}]]
}
lappend cuts [list "east edge" $band_x1]
progress "cuts at [join [lmap cut $cuts {format {%s %.3f} {*}[lreplace $cut 1 1 [um [lindex $cut 1]]]}] {, }] um"

# Classify by name
# Each rule is a class and a pattern on a pin's label: "port NAME", "lane PIN" or "cell INSTANCE PIN".
# A net takes the first class in this order whose pattern matches one of its labels.
set rules {
  reset     {^(port rst_n|lane rst_n|cell \S+\.reset_out_n\$|cell u_reset\.rst_n\$)}
  release   {^(port rel_|cell \S+\.cmd_release_out\$|cell u_release_out\.)}
  acks      {^(lane wr_done|cell u_acks\.)}
  ready     {^(port req\d+_ready|lane req_ready|cell \S+\.ready_out\$|cell core_ready\$)}
  status    {^(lane stat_|cell \S+_sum_out\[)}
  glean     {^(lane gl_|cell \S+\.(glean_\w+_out|slot_out|gl_grant|grant_\w+_out|u_glean_gate)[\[$.])}
  broadcast {^(lane wr_|cell \S+\.(cmd_\w+_out|u_cmd_gate)[\[$.])}
}
set classes {broadcast glean acks release reset scan clock status ready other}
set west_modules {u_learn. u_apb. u_regs. u_reset. u_broadcast. u_grant. u_acks.}
set gate_levels 12

puts "band count rules:"
puts "  clock: a net of clock type, or one on a clock input (CLK), on port clk or pclk or on a lane's clk pin"
puts "  scan: a net that crosses the cut only by its scan pins (SI, SE, the lanes' scan_* pins, the scan_* ports"
puts "    and the repeaters that lead only to these); scan pins give no label"
foreach {class pattern} $rules {
  puts "  $class: $pattern"
}
puts "  other: none of these; the labels are taken from the net's own pins, then through repeaters"
puts "    (BUF, INV, HB), then forward through up to $gate_levels levels of gates, then backward"
puts "  west-block logic: every label found is a cell in [join $west_modules {, }]"
puts "  labels: instances with an RTL name (a dot or a \$ in it), lane pins and ports; synthesized cells give none"

# Locate the pins
array set inst_x {}
proc inst_x {inst} {
  if {![info exists ::inst_x($inst)]} {
    set box [$inst getBBox]
    set ::inst_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $::inst_x($inst)
}

proc pin_x {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [inst_x $inst]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc label {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "lane $pin"
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] < 0 && [string first \$ $name] < 0} {
    return ""
  }
  return "cell $name $pin"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tell the scan pins
# SI and SE pins, the lanes' scan pins, the scan ports and the repeaters that lead only to them carry
# no function, so they are left out of the functional span and of the labels.
proc scan_direct {iterm} {
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin in {SI SE} || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_* $pin])}]
}

array set to_scan {}
proc leads_to_scan {inst {depth 0}} {
  if {[info exists ::to_scan($inst)]} {
    return $::to_scan($inst)
  }
  set result 0
  set net [output_net $inst]
  if {$net ne "NULL" && $depth < 50} {
    set result 1
    foreach bterm [$net getBTerms] {
      if {![string match scan_* [$bterm getName]]} {
        set result 0
      }
    }
    foreach iterm [$net getITerms] {
      if {!$result} {
        break
      }
      if {[$iterm isOutputSignal] || [scan_direct $iterm]} {
        continue
      }
      set load [$iterm getInst]
      if {![is_repeater $load] || ![leads_to_scan $load [expr {$depth + 1}]]} {
        set result 0
      }
    }
  }
  set ::to_scan($inst) $result
  return $result
}

proc is_scan_pin {iterm} {
  if {[scan_direct $iterm]} {
    return 1
  }
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && [is_repeater $inst] && [leads_to_scan $inst]}]
}

# Span the nets
progress "locating the pins of [llength [$block getNets]] nets"
set spans {}
set unplaced 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set all {}
  set functional {}
  foreach iterm [$net getITerms] {
    set x [pin_x $iterm]
    lappend all $x
    if {![is_scan_pin $iterm]} {
      lappend functional $x
    }
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      incr unplaced
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend all $x
    if {![string match scan_* [$bterm getName]]} {
      lappend functional $x
    }
  }
  if {[llength $all] < 2} {
    continue
  }
  set all [lsort -integer $all]
  set functional [lsort -integer $functional]
  if {[llength $functional] < 2} {
    set functional {0 0}
  }
  lappend spans [list $net [lindex $all 0] [lindex $all end] [lindex $functional 0] [lindex $functional end]]
}
if {$unplaced > 0} {
  progress "$unplaced ports without a pin are left out"
}

# Gather the labels of a net's own pins
proc own_labels {net} {
  set labels {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
      lappend labels "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[scan_direct $iterm]} {
      continue
    }
    set text [label $iterm]
    if {$text ne ""} {
      lappend labels $text
    }
  }
  return $labels
}

# Follow the repeaters from a net
proc chain_labels {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  set labels {}
  while {[llength $queue] > 0 && [dict size $seen] < 400} {
    set queue [lassign $queue current]
    lappend labels {*}[own_labels $current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[scan_direct $iterm] || ![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$other getSigType] eq "SIGNAL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $labels
}

# Step one gate forward (loads to outputs) or backward (driver to inputs)
proc gate_step {nets forward} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [label $iterm] ne "" || [scan_direct $iterm]} {
        continue
      }
      if {$forward && [$iterm isInputSignal]} {
        set other [output_net $inst]
        if {$other ne "NULL"} {
          lappend next $other
        }
      } elseif {!$forward && [$iterm isOutputSignal]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
  }
  return [lrange [lsort -unique $next] 0 199]
}

# Trace the labels, nearest first
proc traced_labels {net} {
  set labels [chain_labels $net]
  if {[llength $labels] > 0} {
    return $labels
  }
  foreach forward {1 0} {
    set nets [list $net]
    for {set depth 1} {$depth <= $::gate_levels && [llength $nets] > 0} {incr depth} {
      set nets [gate_step $nets $forward]
      foreach next $nets {
        lappend labels {*}[chain_labels $next]
      }
      if {[llength $labels] > 0} {
        return $labels
      }
    }
  }
  return {}
}

# Tell the clock nets
proc is_clock {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk pclk}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {([$mterm getSigType] eq "CLOCK" && [$iterm isInputSignal])
        || ([[[$iterm getInst] getMaster] isBlock] && [$mterm getName] eq "clk")} {
      return 1
    }
  }
  return 0
}

# Classify a net and tell whether it is the west block's own
array set net_class {}
proc classify {net functional_crossing} {
  if {[info exists ::net_class($net,$functional_crossing)]} {
    return $::net_class($net,$functional_crossing)
  }
  set west 0
  if {[is_clock $net]} {
    set class clock
  } elseif {!$functional_crossing} {
    set class scan
  } else {
    set labels [traced_labels $net]
    set class ""
    foreach {name pattern} $::rules {
      foreach text $labels {
        if {[regexp -- $pattern $text]} {
          set class $name
          break
        }
      }
      if {$class ne ""} {
        break
      }
    }
    if {$class eq ""} {
      set class other
      if {[llength $labels] == 0} {
        set class unknown
      } else {
        set west 1
        foreach text $labels {
          set inside 0
          foreach prefix $::west_modules {
            if {[string match "cell $prefix*" $text]} {
              set inside 1
            }
          }
          if {!$inside} {
            set west 0
            break
          }
        }
      }
    }
  }
  set ::net_class($net,$functional_crossing) [list $class $west]
  return [list $class $west]
}

# Count the nets across each cut
set results {}
set unknown {}
set counted 0
foreach cut $cuts {
  lassign $cut name x
  set count [dict create]
  foreach class $classes {
    dict set count $class 0
  }
  set west_own 0
  foreach span $spans {
    lassign $span net low high functional_low functional_high
    if {$low >= $x || $high < $x} {
      continue
    }
    lassign [classify $net [expr {$functional_low < $x && $functional_high >= $x}]] class west
    if {$class eq "unknown"} {
      set class other
      if {[lsearch -exact $unknown [$net getName]] < 0} {
        lappend unknown [$net getName]
      }
    }
    dict incr count $class
    incr west_own $west
    incr counted
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  lappend results [list $name $x $count $total $west_own]
  progress [format "%s at x %.3f um: %d nets" $name [um $x] $total]
}

if {$counted == 0} {
  error "no net crosses any cut"
}

# Report the nets
puts ""
puts "Signal nets across each cut, [file tail $design]"
set header [format "%-14s %9s" cut x_um]
foreach class $classes {
  append header [format " %9s" $class]
}
append header [format " %9s" total]
puts $header
foreach result $results {
  lassign $result name x count total west_own
  set line [format "%-14s %9.3f" $name [um $x]]
  foreach class $classes {
    append line [format " %9d" [dict get $count $class]]
  }
  append line [format " %9d" $total]
  puts $line
}
foreach result $results {
  lassign $result name x count total west_own
  if {$west_own > 0} {
    puts [format "%s: %d of the %d other nets join only cells of the west block's modules" $name $west_own [dict get $count other]]
  }
}
puts "nets without a label (counted as other): [llength $unknown]"
foreach net [lrange $unknown 0 19] {
  puts "  $net"
}

# Find the horizontal layers
set top_layer [$tech findLayer [setting BAND_TOP_LAYER M7]]
if {$top_layer eq "NULL"} {
  error "no layer [setting BAND_TOP_LAYER M7] in the tech LEF"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  error "no horizontal routing layer up to [$top_layer getName]"
}

# Collect the supply shapes in the band
# A via is taken by its metal on each layer, so the landing pads of the supply stacks count too.
array set via_boxes {}
proc via_metal {via layer_names} {
  if {![info exists ::via_boxes($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layer_names} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_boxes($via) $boxes
  }
  return $::via_boxes($via)
}

set layer_names [lmap layer $layers {$layer getName}]
foreach name $layer_names {
  set shapes($name) {}
}
set margin 2000
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        if {$vy < $band_y0 - $margin || $vy > $band_y1 + $margin} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach metal [via_metal $via $layer_names] {
          lassign $metal name x0 y0 x1 y1
          lappend shapes($name) [list [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}]]
          incr supply_shapes
        }
      } else {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
          continue
        }
        lappend shapes([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr supply_shapes
      }
    }
  }
}
progress "$supply_shapes supply shapes on [join $layer_names {, }] near the band"

# Measure a track's blocked length and longest free piece
proc blocked_and_free {intervals} {
  set length 0
  set longest 0
  set free_from $::band_x0
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {$a > $free_from} {
      set longest [expr {max($longest, $a - $free_from)}]
      incr length [expr {$b - $a}]
      set free_from $b
    } elseif {$b > $free_from} {
      incr length [expr {$b - $free_from}]
      set free_from $b
    }
  }
  set longest [expr {max($longest, $::band_x1 - $free_from)}]
  return [list $length $longest]
}

# Count the free tracks
# The minimum spacing is the default. With BAND_SPACING=table each shape takes the spacing that the
# layer's table gives for its width, which is wider beside the straps.
set spacing_rule [setting BAND_SPACING minimum]
if {$spacing_rule ni {minimum table}} {
  error "BAND_SPACING is $spacing_rule, not minimum or table"
}
set band_length [expr {$band_x1 - $band_x0}]
set tracks_out {}
set band_shapes 0
foreach layer $layers {
  set name [$layer getName]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    set all_y [lsort -integer -unique [$grid getGridY]]
    set source "DEF tracks"
  } else {
    set pitch [$layer getPitchY]
    set offset [$layer getOffsetY]
    set all_y {}
    for {set y [expr {[$die yMin] + $offset}]} {$y <= $band_y1} {incr y $pitch} {
      lappend all_y $y
    }
    set source "LEF pitch"
  }
  set half [expr {$width / 2}]
  set track_y {}
  foreach y $all_y {
    if {$y - $half >= $band_y0 && $y + $half <= $band_y1} {
      lappend track_y $y
    }
  }
  if {[llength $track_y] == 0} {
    error "no $name track in the band"
  }
  foreach y $track_y {
    set blocked($y) {}
  }

  # bloat each shape by the spacing and mark the tracks whose wire it touches
  foreach shape $shapes($name) {
    lassign $shape x0 y0 x1 y1
    if {$spacing_rule eq "table"} {
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      set spacing [$layer getSpacing [expr {min($dx, $dy)}] [expr {max($dx, $dy)}]]
    }
    set x0 [expr {max($x0 - $spacing, $band_x0)}]
    set x1 [expr {min($x1 + $spacing, $band_x1)}]
    if {$x1 <= $x0} {
      continue
    }
    set low [expr {$y0 - $spacing - $half}]
    set high [expr {$y1 + $spacing + $half}]
    if {$high <= [lindex $track_y 0] || $low >= [lindex $track_y end]} {
      continue
    }
    incr band_shapes
    set index [lsearch -integer -sorted -bisect $track_y $low]
    if {$index < 0} {
      set index 0
    }
    for {} {$index < [llength $track_y]} {incr index} {
      set y [lindex $track_y $index]
      if {$y >= $high} {
        break
      }
      if {$y > $low} {
        lappend blocked($y) [list $x0 $x1]
      }
    }
  }

  set bins [dict create clear 0 under_10 0 under_50 0 under_100 0 full 0]
  set blocked_total 0.0
  set partial 0.0
  set partial_free 0
  foreach y $track_y {
    lassign [blocked_and_free $blocked($y)] length longest
    set share [expr {double($length) / $band_length}]
    set blocked_total [expr {$blocked_total + $share}]
    if {$share > 0.0 && $share < 1.0} {
      set partial [expr {max($partial, $share)}]
      set partial_free [expr {max($partial_free, $longest)}]
    }
    if {$share <= 0.0} {
      dict incr bins clear
    } elseif {$share < 0.10} {
      dict incr bins under_10
    } elseif {$share < 0.50} {
      dict incr bins under_50
    } elseif {$share < 1.0} {
      dict incr bins under_100
    } else {
      dict incr bins full
    }
  }
  array unset blocked
  set free [expr {100.0 * (1.0 - $blocked_total / [llength $track_y])}]
  set spacing [$layer getSpacing]
  lappend tracks_out [list $name [um [$layer getPitchY]] [um $width] [um $spacing] [llength $track_y] $bins $free \
    [expr {100.0 * $partial}] [um $partial_free]]
  progress "$name: [llength $track_y] tracks in the band from the $source"
}
if {$band_shapes == 0} {
  error "no supply shape in the band on [join $layer_names {, }], the supply grid is missing"
}

# Report the tracks
set span_text [format "%.3f um from x %.3f to %.3f, y %.3f to %.3f" [um $band_length] [um $band_x0] [um $band_x1] \
  [um $band_y0] [um $band_y1]]
puts ""
puts "Horizontal tracks in the band ($span_text)"
puts "a track is blocked where a supply shape grown by the layer's $spacing_rule spacing overlaps its wire"
puts [format "%-6s %8s %8s %8s %7s %7s %9s %9s %10s %7s %8s %10s %12s" layer pitch width spacing tracks clear under_10% \
  10_to_50% 50_to_100% full free_% partial_% partial_run]
foreach row $tracks_out {
  lassign $row name pitch width spacing count bins free partial partial_free
  puts [format "%-6s %8.3f %8.3f %8.3f %7d %7d %9d %9d %10d %7d %8.1f %10.2f %12.3f" $name $pitch $width $spacing $count \
    [dict get $bins clear] [dict get $bins under_10] [dict get $bins under_50] [dict get $bins under_100] \
    [dict get $bins full] $free $partial $partial_free]
}
puts "free_% is the share of all track length left free; on the partly blocked tracks, partial_% is the largest"
puts "blocked share and partial_run the longest free piece (um)"

# Write the tables
set heads {Broadcast Glean Acknowledges Releases Reset Scan Clock Status Ready Other}
set csv [open [file join $out_dir ${stem}_nets.csv] w]
puts $csv "design,cut,x_um,[join $classes ,],total,other_west_block"
foreach result $results {
  lassign $result name x count total west_own
  puts $csv [format "%s,%s,%.3f,%s,%d,%d" [file tail $design] $name [um $x] \
    [join [lmap class $classes {dict get $count $class}] ,] $total $west_own]
}
close $csv

set csv [open [file join $out_dir ${stem}_tracks.csv] w]
puts $csv "design,layer,pitch_um,width_um,min_spacing_um,spacing_rule,tracks,clear,under_10_percent,10_to_50_percent,50_to_100_percent,full,free_length_percent,largest_partial_percent,longest_partial_run_um,band_length_um"
foreach row $tracks_out {
  lassign $row name pitch width spacing count bins free partial partial_free
  puts $csv [format "%s,%s,%.3f,%.3f,%.3f,%s,%d,%d,%d,%d,%d,%d,%.1f,%.2f,%.3f,%.3f" [file tail $design] $name $pitch \
    $width $spacing $spacing_rule $count [dict get $bins clear] [dict get $bins under_10] [dict get $bins under_50] \
    [dict get $bins under_100] [dict get $bins full] $free $partial $partial_free [um $band_length]]
}
close $csv

proc rst_row {cells} {
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

set rst [open [file join $out_dir ${stem}.rst] w]
puts $rst ".. Generated by scripts/band_count/band_count.tcl from [file tail $design]\n"
puts $rst ".. list-table:: Signal nets across each cut"
puts $rst "   :header-rows: 1\n"
puts -nonewline $rst [rst_row [list Cut "x (um)" {*}$heads Total]]
foreach result $results {
  lassign $result name x count total west_own
  set cells [list [string totitle $name 0 0] [format %.3f [um $x]]]
  foreach class $classes {
    set value [dict get $count $class]
    if {$class eq "other" && $west_own > 0} {
      set value "$value ($west_own west block)"
    }
    lappend cells $value
  }
  lappend cells $total
  puts -nonewline $rst [rst_row $cells]
}
puts $rst ""
puts $rst ".. list-table:: Horizontal tracks in the band, [format %.3f [um $band_length]] um long"
puts $rst "   :header-rows: 1\n"
puts -nonewline $rst [rst_row {Layer "Pitch (um)" Tracks Clear "Blocked under 10%" "10 to 50%" "50 to under 100%"
  "Fully blocked" "Free length (%)" "Longest free piece, partly blocked (um)"}]
foreach row $tracks_out {
  lassign $row name pitch width spacing count bins free partial partial_free
  set run [expr {$partial_free > 0 ? [format %.3f $partial_free] : ""}]
  puts -nonewline $rst [rst_row [list $name [format %.3f $pitch] $count [dict get $bins clear] [dict get $bins under_10] \
    [dict get $bins under_50] [dict get $bins under_100] [dict get $bins full] [format %.1f $free] $run]]
}
close $rst

progress "tables in $out_dir/${stem}_nets.csv, ${stem}_tracks.csv and ${stem}.rst"
