# ASAP7 libraries and layers

set platform_dir $::env(PLATFORM_DIR)

# Load the layout tool's own steps
# The routed repair, the wiring check and the extraction rules for estimates are tool steps, which the
# build gives through LAYOUT_HOOKS. Without them those stages stop.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  foreach step {use_extraction_rules repair_routed count_wiring_faults} {
    proc $step {args} "puts {FAIL: $step needs the layout tool's hooks (LAYOUT_HOOKS)}; exit 1"
  }
}
set nldm $platform_dir/lib/NLDM
set vt_tags {L R SL}

# Read the layout views
proc read_platform_lefs {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

# Read the timing views
# Each corner gets the three Vt flavours; the SRAM has one typical view, which serves every corner.
proc read_platform_libs {corners} {
  global nldm vt_tags
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vt_tags {
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
      read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
      }
    }
    read_liberty -corner $corner $nldm/fakeram_256x128.lib
  }
}

# Set wire parasitics
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Bar cells
# The same cells as in synthesis, and the scan flops and clock gates stay barred for repair.
proc set_platform_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
}
