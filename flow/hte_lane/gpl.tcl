# Lane global placement

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_platform_lefs
read_platform_libs {ss ff}
read_db $results/3_pdn.odb
read_constraints constraints/hte_lane_func.sdc
set_platform_rc
source flow/hte_lane/settings.tcl
set_platform_dont_use

# Clock the macros early
# The tree will clock the SRAMs about 100 ps ahead of the registers at SS, which the L1 path into the
# macros pays for and the read path gains. Until the tree is built the advance is set on the macro pins.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set_clock_latency -100 $macro_clock_pins

# Keep each pair's read registers in its channel
# The read words (s2_word, 128 bits a macro) are fenced into the channel of their pair, so the read buses
# stay short and the SEC-DED logic behind them starts there. Other cells may be placed there too. This is
# done here, not in the floorplan, because the scan swap makes the flip-flops anew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0
set channel_boxes {}
foreach inst [macro_insts] {
  regexp {(\d+)} [$inst getName] -> index
  set box [$inst getBBox]
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    dict set channel_boxes $pair x0 [expr {[$box xMax] + round($halo * $dbu)}]
  } else {
    dict set channel_boxes $pair x1 [expr {[$box xMin] - round($halo * $dbu)}]
  }
  dict set channel_boxes $pair y0 [$box yMin]
  dict set channel_boxes $pair y1 [$box yMax]
}
set groups {}
dict for {pair edges} $channel_boxes {
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dict get $edges x0] [dict get $edges y0] [dict get $edges x1] [dict get $edges y1]
  dict set groups $pair [odb::dbGroup_create $region channel_$pair]
}
set fenced 0
foreach inst [$block getInsts] {
  if {![regexp {^s2_word\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set index [expr {$bit / 128}]
  [dict get $groups [expr {$index / 2}]] addInst $inst
  incr fenced
}
puts "gpl: $fenced read registers fenced into [dict size $groups] channels"

# Place
global_placement -timing_driven -density 0.60

# Stitch the scan chains
set ::scan_chains 8
set ::scan_clock_nets {clk}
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
# They replace the functional ones in this session, after the database is saved. The clock is defined
# anew, which is the one warning allowed.
read_constraints constraints/hte_lane_shift.sdc {STA-9735}
check_constrained $reports/4_gpl_check_setup_shift.txt
