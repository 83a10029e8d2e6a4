# Lane floorplan

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)

# Read the netlist
read_platform_lefs
read_platform_libs {ss}
read_verilog $results/1_synth.v
link_design hte_lane
read_constraints constraints/hte_lane_func.sdc

# Sum the areas
# A plain flip-flop counts at the area of the scan flop that replaces it after the floorplan, so the
# lane starts at its utilization with scan in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline
# The height is 444 rows of 0.27 um. The width holds cells and macros at 54% of the core, and is a
# multiple of 0.432 um so that sites and M5 tracks repeat from the west edge.
set row_height 0.27
set height [expr {444 * $row_height}]
set utilization 0.54
set step 0.432
set width [expr {($cell_area + $macro_area) / ($utilization * $height)}]

# Take the macro row's width if it is wider
# Each pair takes an equal share of the width: two macros, the channel between their pin edges and a 2 um
# halo on each outer side.
set macros [macro_insts]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set channel 20.0
set halo 2.0
set pair_width [expr {2 * $macro_width + $channel}]
set pairs [expr {[llength $macros] / 2}]
set row_width [expr {$pairs * ($pair_width + 2 * $halo)}]
set width [expr {max($width, $row_width)}]
set width [expr {ceil($width / $step) * $step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the macros in facing pairs
# Macro m holds word m % W of way m / W, with W words a bucket, and its index is the number in its instance
# name. Way 0 takes the west half. Macros 2p and 2p + 1 form pair p, the first mirrored (MY) so that both pin
# edges face the channel, and each pair is centred in its share. The bottom edge sits on a multiple of
# 2.16 um, where rows and M4 tracks meet.
set words [expr {[llength $macros] / 2}]
set bottom 21.6
set share [expr {$width / $pairs}]
foreach inst $macros {
  regexp {(\d+)} [$inst getName] -> index
  set pair [expr {$index / 2}]
  set west [expr {floor(($pair * $share + ($share - $pair_width) / 2) / $step) * $step}]
  if {$index % 2 == 0} {
    set x $west
    set orientation MY
  } else {
    set x [expr {round(($west + $macro_width + $channel) / $step) * $step}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
  puts [format "floorplan: macro %d (way %d, word %d) %s at %.3f %.3f %s" \
    $index [expr {$index / $words}] [expr {$index % $words}] [$inst getName] $x $bottom $orientation]
}
check_macros

# Cut rows and place taps
# Rows stop 2 um short of the macros, and pieces under 14 um wide are dropped, because taps are not placed
# in them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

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

# Spread ports evenly along an edge on M5 tracks
proc spread_pins {names y from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place the request pins on the north edge
spread_pins [ports_matching {req_*}] $height 0 $width

# Place the other pins on the south edge
# The write command enters in the west half and the glean port leaves in the east half. The clock sits at
# the middle, between the resets and scan inputs on its west and the results and status on its east.
set middle [expr {$width / 2}]
spread_pins [ports_matching {wr_valid wr_op* wr_way wr_bucket* wr_word* wr_half wr_vrf* wr_ipv6 wr_key* wr_nh*}] 0 0 [expr {0.35 * $width}]
spread_pins [ports_matching {rst_n scan_en scan_in*}] 0 [expr {0.35 * $width}] [expr {$middle - 1}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}] 0] -force_to_die_boundary
spread_pins [ports_matching {res_* wr_done stat_gnq stat_ecc_* scan_out*}] 0 [expr {$middle + 1}] [expr {0.6 * $width}]

# Place the band's ready copy next to the clock
# It sits in the gap east of the clock pin, so that the other pins keep the places that the routed lane
# was closed with.
place_pin -pin_name stat_ready -layer M5 -location [list [expr {0.012 + round(($middle + 0.48 - 0.012) / 0.048) * 0.048}] 0] -force_to_die_boundary
spread_pins [ports_matching {gl_*}] 0 [expr {0.6 * $width}] $width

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
