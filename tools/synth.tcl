# Synthesis

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out_dir/reports
puts "synthesis: $top into $out_dir"

set_thread_count 4

# Read the slow corner
# LVT comes first, so flip-flops and clock buffers are LVT. RVT and SLVT fill in the logic.
foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_${vt}VT_SS_nldm_220122 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[subst $group].lib.gz
  }
}
read_liberty $nldm/fakeram_256x128.lib
set lane_view build/hte_lane/views/hte_lane_ss.lib
if {$top eq "hte" && [file exists $lane_view]} {
  puts "synthesis: lane timing from $lane_view"
  read_liberty $lane_view
}

# Bar cells
# The weakest gates crowd the pins, as on the stock platform. Plain flip-flops must have a scan twin with the
# same output, so only DFFHQN is left; latches, falling-edge and set-reset flops and clock gates stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach vt {R SL} {
  set_dont_use DFFHQN*_ASAP7_75t_$vt
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register
# Registers stay by name and polarity, so the RTL check of sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {$top eq "hte"} {
  read_rtl -top $top -blackbox hte_lane {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Map
synthesize -stages $out_dir/synth_stages

# Write
write_netlist $out_dir/1_synth.v
file copy -force $sdc $out_dir/1_synth.sdc
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 4 > $out_dir/reports/synth_paths.txt
report_results
