# Top global placement

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set views build/hte_lane/views

read_platform_lefs
read_lef $views/hte_lane.lef
read_platform_libs {ss ff}
read_liberty -corner ss $views/hte_lane_ss.lib
read_liberty -corner ff $views/hte_lane_ff.lib
read_db $results/3_pdn.odb
read_constraints constraints/hte_func.sdc
source flow/hte/lane_clocks.tcl
offset_lane_clocks $views
set_platform_rc
source flow/hte/settings.tcl
set_platform_dont_use

# Keep the request wires plain
# reqN_* pins sit right on the lane pins that they join, with no room for a cell between.
set_dont_touch [get_nets -of_objects [get_ports req*]]

# Sort the top's own cells by block
# Registers are known by name: the learning unit, APB slave, register file and pipeline heads belong to the
# west block, the release register to the east block, and each band station, with its stage of every
# acknowledge chain, to the band under its lane. Logic has made-up names, so each cell takes the block that
# most of its neighbours on small nets belong to, pass by pass, until nothing changes. The cells that a cell
# drives count twice, so that a station's input mux goes with the register it feeds. With equal weights the
# glean muxes went to the next station east, and the glean bus crossed every channel twice.
set block [ord::get_db_block]
set owner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_station\\?\[(\d+)\\?\]} $name -> index]} {
    dict set owner $inst station_$index
  } elseif {[regexp {^u_acks\..*stage\\?\[(\d+)\\?\]} $name -> index]} {
    dict set owner $inst station_$index
  } elseif {[regexp {^(u_learn|u_apb|u_regs|u_reset|u_broadcast|u_grant)\.} $name]} {
    dict set owner $inst west_block
  } elseif {[string match u_release_out.* $name]} {
    dict set owner $inst east_block
  }
}
set logic {}
foreach inst [$block getInsts] {
  if {![dict exists $owner $inst] && ![[$inst getMaster] isBlock] && [regexp {^_\d+_$} [$inst getName]]} {
    lappend logic $inst
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  foreach inst $logic {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
        continue
      }
      set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $owner $neighbour]} {
          dict incr votes [dict get $owner $neighbour] $weight
        }
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {![dict exists $owner $inst] || [dict get $owner $inst] ne $best} {
      dict set owner $inst $best
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Fence the blocks for global placement
# The west and east blocks end at the first and last lane and take the band below them too, the west
# block's fence 10 um short of lane 0: the cells that it pulls east pile up against the fence, and
# legalization without the fence spread them over the edge, where 393 nets of the west block's own logic
# crossed into the band. A station
# takes the band under the middle of its lane, 20 um short of each end, which leaves room under the
# channels for cells of no block.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(20 * $dbu)}]
set inset [expr {round(10 * $dbu)}]
set boxes {}
foreach inst [macro_insts] {
  regexp {(\d+)} [$inst getName] -> index
  set box [$inst getBBox]
  dict set boxes station_$index [list [expr {[$box xMin] + $margin}] [$die yMin] [expr {[$box xMax] - $margin}] [$box yMin]]
  lappend lane_edges [$box xMin] [$box xMax]
}
set lane_edges [lsort -integer $lane_edges]
dict set boxes west_block [list [$die xMin] [$die yMin] [expr {[lindex $lane_edges 0] - $inset}] [$die yMax]]
dict set boxes east_block [list [lindex $lane_edges end] [$die yMin] [$die xMax] [$die yMax]]
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst name} $owner {
  [dict get $groups $name] addInst $inst
}
dict for {name group} $groups {
  puts "gpl: [llength [$group getInsts]] cells fenced into $name"
}

# Place
# The netlist is left as it is until the fences are gone, so that no new cell has to find room outside them.
# At a density of 0.60 the CAM's compare logic in the middle of the west block was the only place where
# global routing stayed over capacity (top-route-b, 1 or 2 tracks on 45 gcell edges), so it is spread to 0.50.
global_placement -timing_driven -density 0.50 -keep_resize_below_overflow 0

# Take the fences away
# They only steer global placement. Legalization keeps every cell outside a fence out of it, so the
# repair and clock buffers of later stages would be pushed to the fences' edges.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Stitch the scan chains
set ::scan_chains {15 1}
set ::scan_clock_nets {clk pclk}
if {[file exists flow/scan/stitch.tcl]} {
  source flow/scan/stitch.tcl
} else {
  puts "gpl: flow/scan/stitch.tcl not found, scan stitch skipped"
}

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Check the functional constraints
check_constrained $reports/4_gpl_check_setup_func.txt

# Save
write_db $results/4_gpl.odb
write_def $results/4_gpl.def
write_verilog $results/4_gpl.v
puts "gpl: saved $results/4_gpl.odb"

# Check the shift constraints
# They replace the functional ones in this session, after the database is saved. Both clocks are defined
# anew, which is the one warning allowed.
read_constraints constraints/hte_shift.sdc {STA-9735}
check_constrained $reports/4_gpl_check_setup_shift.txt
