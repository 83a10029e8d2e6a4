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
check_supplies {VDD VSS}

# Write the bump feed points
# Bumps stand at a 50 um pitch from (25, 25), VDD where the column and row indexes add up to an even
# number and VSS elsewhere. Each bump feeds the M9 straps of its net under its 16 um pad, at the pad's
# centre line.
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
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap $y]
      }
    }
  }
}
set channel [open $results/power_sources.toml w]
puts $channel "# Bump feed points on the M9 straps, written by the top's power grid stage"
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
