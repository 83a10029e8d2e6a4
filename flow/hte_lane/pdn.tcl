# Lane power grid

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)

read_platform_lefs
read_platform_libs {ss}
read_db $results/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails follow the rows. M5 and M6 straps cross the whole lane, over the macros too, and the M6
# straps are the lane's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.056
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.104

# Strap the row ends beside the macros
# The rows stop 2 um short of each macro. Where the last M5 pair lies more than 0.6 um inside a row end, the
# rail current of the cells at that end runs along the thin M1 and M2 rails to it: sign-off's drop on
# lane-route-p was worst there (VSS 0.44% against the lane's 0.4%, at clkbuf_6_0__f_clk, 1.8 um from its
# pair at the east end of a channel row beside a macro). One more VDD and VSS pair goes next to each such
# row end, on the nearest place that keeps the straps' spacing from the regular pairs.
set halo 2.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
proc clear_of_straps {start} {
  global pair_width strap_pitch strap_offset strap_spacing
  # The pair [start, start + pair_width] must keep the spacing from every regular pair.
  set k [expr {int(floor(($start - $strap_offset) / $strap_pitch))}]
  foreach index [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
    set left [expr {$strap_offset + $index * $strap_pitch}]
    set right [expr {$left + $pair_width}]
    if {$start < $right + $strap_spacing - 1e-6 && $start + $pair_width > $left - $strap_spacing + 1e-6} {
      return 0
    }
  }
  return 1
}
proc inner_distance {edge side} {
  # Distance from a row end to the nearest regular pair lying wholly inside the row
  global pair_width strap_pitch strap_offset
  set k [expr {int(floor(($edge - $strap_offset) / $strap_pitch))}]
  set best 1e9
  foreach index [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
    set left [expr {$strap_offset + $index * $strap_pitch}]
    set right [expr {$left + $pair_width}]
    if {$side eq "end" && $right <= $edge} {
      set best [expr {min($best, $edge - $right)}]
    } elseif {$side eq "start" && $left >= $edge} {
      set best [expr {min($best, $left - $edge)}]
    }
  }
  return $best
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set edge_pairs 0
foreach inst [macro_insts] {
  set box [$inst getBBox]
  foreach {edge side} [list [expr {[$box xMin] / double($dbu) - $halo}] end [expr {[$box xMax] / double($dbu) + $halo}] start] {
    if {[inner_distance $edge $side] <= 0.6} {
      continue
    }
    # Step inward from the row end on the 0.048 um M5 track pitch until the pair is clear
    set placed 0
    for {set step 0} {$step < 25} {incr step} {
      if {$side eq "end"} {
        set start [expr {$edge - 0.1 - $pair_width - $step * 0.048}]
      } else {
        set start [expr {$edge + 0.1 + $step * 0.048}]
      }
      if {[clear_of_straps $start]} {
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 10.0 \
          -offset [format %.3f $start] -number_of_straps 1
        puts [format "pdn: row-end pair at %.3f um, %s of the rows beside %s" $start \
          [expr {$side eq "end" ? "east end" : "west end"}] [$inst getName]]
        incr edge_pairs
        set placed 1
        break
      }
    }
    if {!$placed} {
      fail "pdn: no place for a row-end pair beside [$inst getName] at $edge um"
    }
  }
}
puts "pdn: $edge_pairs row-end pairs"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros
# The SRAM's supply pins are M4 bars across its whole width, so the M5 straps above drop vias onto them.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies {VDD VSS}

# Swap in the scan flops
# The swap works on the open database and needs the number of chains of this level's clock domain.
set ::scan_chains 8
set ::scan_clock_nets {clk}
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
