# Placement parasitics of one level

source flow/platform.tcl
set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DATABASE)
set spef $::env(FLAT_SPEF)

read_platform_lefs
if {$level eq "hte"} {
  read_lef $::env(FLAT_LANE_LEF)
}
read_platform_libs {ss ff}
if {$level eq "hte"} {
  read_liberty -corner ss $::env(FLAT_LANE_LIB_SS)
  read_liberty -corner ff $::env(FLAT_LANE_LIB_FF)
}
read_db $database
set_platform_rc

# Write the estimates
# One file is written for each corner, named by the corner.
estimate_parasitics -placement -spef_file $spef
puts "parasitics: $level estimated from $database"
