# Top power grid

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)

read_platform_lefs
read_lef build/hte_lane/views/hte_lane.lef
read_platform_libs {ss}
read_db $results/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# The top's own rows get the lane's M1 and M2 rails and M5 and M6 straps. M7, M8 and M9 straps cover the
# whole strip, over the lanes too, and M9 takes the bumps. The M7 pitch is twice the lanes' M6 pitch, so
# every M7 strap crosses every lane strap of its net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.056
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.104
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than the tool's default, which breaks the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the lanes
# A lane's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name lanes -macro -cells hte_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Thin the grid in the band
# Under the lanes every M5 strap pair of the core grid puts a via stack on each rail, and the stacks' M4
# pads block about a third of the M4 tracks that the band's long signals need. There only every fifth M5
# pair (10.8 um apart) is kept, with its stacks. The band holds the stations' registers and the clock trunk,
# whose current the thinner grid carries within the top's drop budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_boxes {}
foreach inst [macro_insts] {
  lappend lane_boxes [$inst getBBox]
}
set band_west [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set band_east [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set band_top [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set m5_pitch [expr {round(2.16 * $dbu)}]
set m5_offset [expr {round(1.056 * $dbu)}]
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set removed_straps 0
set removed_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set thinned {}
    set stack {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[lsearch -exact {M2 M3 M4 M5} [via_bottom $box]] >= 0} {
          lappend stack $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M3" || $layer eq "M4"} {
        lappend stack $box
      } elseif {$layer eq "M5" && [$box yMax] <= $band_top && [$box xMin] >= $band_west && [$box xMax] <= $band_east} {
        set pair [expr {([$box xMin] - $m5_offset + $dbu / 10) / $m5_pitch}]
        if {$pair % 5 != 0} {
          lappend thinned $box
        }
      }
    }
    set doomed {}
    foreach strap $thinned {
      foreach box $stack {
        if {[overlaps $box $strap]} {
          dict set doomed $box 1
        }
      }
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
      incr removed_shapes
    }
    foreach strap $thinned {
      odb::dbSBox_destroy $strap
      incr removed_straps
    }
  }
}
puts "pdn: band grid thinned, $removed_straps M5 straps and $removed_shapes via stack shapes removed under the lanes"
if {$removed_straps == 0} {
  fail "no strap removed from the band"
}
check_supplies {VDD VSS}

# Write the bump feed points
# Bumps stand at a 50 um pitch from (25, 25), VDD where the column and row indexes add up to an even
# number and VSS elsewhere. Each bump feeds the M9 straps of its net under its 16 um pad, at three points
# along each strap, at the pad's centre line and 6 um either side of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  set points($net) {}
}
for {set column 0} {25 + 50 * $column < [$die xMax] / $dbu} {incr column} {
  for {set row 0} {25 + 50 * $row < [$die yMax] / $dbu} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {25 + 50 * $column}]
    set y [expr {25 + 50 * $row}]
    foreach strap $straps($net) {
      if {abs($strap - $x) <= 8} {
        foreach offset {-6 0 6} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}
set channel [open $results/power_sources.toml w]
puts $channel "# Bump feed points on the M9 straps"
puts $channel "# Generated by flow/hte/pdn.tcl (make top-pdn), which copies it to signoff/hte_power_sources.toml."
puts $channel ""
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join $points($net) {, }]\]"
}
close $channel
puts "pdn: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points in $results/power_sources.toml"

# Swap in the scan flops
set ::scan_chains {15 1}
set ::scan_clock_nets {clk pclk}
if {[file exists flow/scan/swap.tcl]} {
  source flow/scan/swap.tcl
  check_supplies {VDD VSS}
} else {
  puts "pdn: flow/scan/swap.tcl not found, scan swap skipped"
}

# Save
write_db $results/3_pdn.odb
write_def $results/3_pdn.def
puts "pdn: saved $results/3_pdn.odb"
