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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.056
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.104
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
