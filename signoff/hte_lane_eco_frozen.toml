# Frozen start of the hte_lane ECO, written by scripts/eco/frozen_toml.py from the register list and the
# edit's list of removed cells; the ECO's final stage writes it again when either changes.
[frozen]
start = "build/hte_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_glean.report_pending*", "u_glean.report_last*",
  "eco_clock_leaf_*",
  "_33488_", "_33489_", "_33491_", "_33492_", "_33493_", "_33495_",
  "_33496_", "_33498_", "_33499_", "_33500_", "_33502_", "_33505_",
  "_33506_", "_33507_", "_33509_", "_33510_", "_33513_", "_33516_",
  "_41438_", "_41439_", "_41440_", "_41442_", "_41444_", "_41445_",
  "_41447_", "_41449_", "_41450_", "_41452_", "_43824_", "_43830_",
  "rebuffer10861", "rebuffer10862", "rebuffer10863", "rebuffer1645", "rebuffer4721", "rebuffer4784",
  "rebuffer4786", "rebuffer4787", "rebuffer4788", "rebuffer6177", "rebuffer7490", "remap11159",
  "remap11160", "remap11161", "remap11162", "remap11167", "remap11168", "remap18365",
]
reason = "The new registers (u_glean.report_pending*, u_glean.report_last*) hang on clock leaf buffers of their own (eco_clock_leaf_*), siblings of the leaves that clock the changed registers. The other names are the cells of release 1.0 that only the changed registers read, removed with the cones that replace them (48 cells)."
