# Layout tool steps beyond OpenROAD's commands

# Estimate wires by the extraction rules
# From here on, placement and global-route estimates use the rules that the routed extraction uses.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair timing on the routed design
# Arguments go to the tool's routed repair, which extracts, repairs and mends the wires each round.
proc repair_routed {args} {
  repair_routed_timing {*}$args
}

# Count the wiring faults
proc count_wiring_faults {} {
  check_wiring
}

# Weigh slack against area in repair
# Ratio of area to period that timing repair may spend: at 10, one percent of the period is worth ten
# percent of the cell area.
proc weigh_timing_against_area {ratio} {
  set_opt_config -area_per_period $ratio
}
