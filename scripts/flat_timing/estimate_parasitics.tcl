# Placement parasitics of one level

source flow/platform.tcl
set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DATABASE)
set spef $::env(FLAT_SPEF)

read_platform_lefs
if {$level eq "hte"} {
  read_lef $::env(FLAT_LANE_LEF)
}
set corners ss
if {[info exists ::env(FLAT_CORNERS)]} {
  set corners $::env(FLAT_CORNERS)
}
read_platform_libs $corners
if {$level eq "hte"} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(FLAT_LANE_LIB_[string toupper $corner])
  }
}
read_db $database
set_platform_rc

# Write the estimates
# One file is written for each corner, named by the corner.
estimate_parasitics -placement -spef_file $spef
puts "parasitics: $level estimated from $database"
