# Top floorplan

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set views build/hte_lane/views

# Read the netlist
read_platform_lefs
read_lef $views/hte_lane.lef
read_platform_libs {ss}
read_liberty -corner ss $views/hte_lane_ss.lib
read_verilog $results/1_synth.v
link_design hte
read_constraints constraints/hte_func.sdc

# Size the west block
# The west block holds the learning unit, the APB slave, the register file and the head of the broadcast
# pipeline. Its share of the cell area is taken as the share of its named registers among all named
# registers, since the logic between registers has made-up names. It is sized for 30% of the strip's
# height at synthesis, and never narrower than 70 um. At 45% the clock tree and hold repair took it to 70%,
# and global routing detoured its CAM and retry-limit paths by up to 200 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_pattern {^(u_learn|u_apb|u_regs|u_reset|u_broadcast|u_grant|u_acks)\.}
set cell_area 0.0
set named_area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^_\d+_$} [$inst getName]]} {
    set named_area [expr {$named_area + $area}]
    if {[regexp $west_pattern [$inst getName]]} {
      set west_area [expr {$west_area + $area}]
    }
  }
}
set west_area [expr {$west_area / $named_area * $cell_area}]
set step 0.432
set strip_height [expr {518 * 0.27}]
set west_block [expr {max(70.0, $west_area / (0.30 * $strip_height))}]
set west_block [expr {ceil($west_block / $step) * $step}]
puts [format "floorplan: cells %.1f um2, west block share %.1f um2, %.3f um wide" $cell_area $west_area $west_block]

# Size the strip
# The lanes stand against the north edge on a 20 um band (74 rows), which gives the 139.86 um height that
# the abutment fixes. Channels between lanes are 4.32 um, since nothing routes or is placed in them, and
# the east block is 12 um. Every length is a multiple of 0.432 um, so lanes, sites and M5 tracks line up
# from the west edge. Every signal along the strip runs in the band on M2, M4 and M6, since the lanes
# leave only M7 above them.
set lanes [macro_insts]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set band [expr {$strip_height - $lane_height}]
if {abs($band - 74 * 0.27) > 0.001} {
  fail [format "lane height %.3f um leaves a band of %.3f um, not 74 rows" $lane_height $band]
}
set channel [expr {10 * $step}]
set east_block [expr {28 * $step}]
set width [expr {$west_block + [llength $lanes] * $lane_width + ([llength $lanes] - 1) * $channel + $east_block}]
set height $strip_height
puts [format "floorplan: strip %.3f x %.3f um, %d lanes of %.3f x %.3f um" $width $height [llength $lanes] $lane_width $lane_height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the lanes west to east
# Lane N is the instance whose name holds N.
foreach inst $lanes {
  regexp {(\d+)} [$inst getName] -> index
  set x [expr {$west_block + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $band] -orientation R0 -exact
  puts [format "floorplan: lane %d %s at %.3f %.3f" $index [$inst getName] $x $band]
}
check_macros

# Cut rows and place taps
# Rows stop 2 um short of the lanes. Pieces under 8 um wide are dropped, which leaves the channels plain
# and keeps the 10 um of rows in the east block.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 8

# Sort ports for the edges
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along the west or east edge on M4 tracks
proc spread_side_pins {names x from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * $pitch}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place the lane ports over and under their lanes
# reqN_* sit on the north edge right above the pins of lane N that they drive, and resN_* and the lane's
# scan ports on the south edge right under the lane's pins, so each crosses only the band. Scan ports at
# the west end would put two nets of every lane chain along the band.
foreach inst $lanes {
  regexp {(\d+)} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {[regexp {^(req|res|scan_in|scan_out)} $port]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[string match req* $port] ? $height : 0}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
      }
    }
  }
}

# Place the west, east and clock pins
# Replies, solicitations, APB, resets, scan enable and the top's own chains use the west edge, and releases
# leave at the east edge. The clock enters at the middle of the south edge.
set west_ports {}
foreach name [ports_matching {rpl_* sol_* apb_* pclk presetn rst_n scan_en scan_in* scan_out*}] {
  if {[llength [[$block findBTerm $name] getBPins]] == 0} {
    lappend west_ports $name
  }
}
spread_side_pins $west_ports 0 2 [expr {$height - 2}]
spread_side_pins [ports_matching {rel_*}] $width 2 [expr {$height - 2}]
set middle [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Check every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced ports without a pin"
}

# Save
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
puts "floorplan: saved $results/2_floorplan.odb"
