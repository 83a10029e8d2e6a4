{
  "top": "hte",
  "files": [
    "build/eco/src/rtl/hte_pkg.sv",
    "build/eco/src/rtl/common/hte_clock_gate.sv",
    "build/eco/src/rtl/common/hte_sram.sv",
    "build/eco/src/rtl/common/hte_sync.sv",
    "build/eco/src/rtl/lane/hte_lane_pkg.sv",
    "build/eco/src/rtl/lane/hte_lane.sv",
    "build/eco/src/rtl/lane/hte_lane_compare.sv",
    "build/eco/src/rtl/lane/hte_lane_glean_queue.sv",
    "build/eco/src/rtl/lane/hte_lane_secded.sv",
    "build/eco/src/rtl/lane/hte_lane_subnet.sv",
    "build/eco/src/rtl/lane/hte_lane_write_engine.sv",
    "build/eco/src/rtl/lane/hte_lane_write_fifo.sv",
    "build/eco/src/rtl/top/hte.sv",
    "build/eco/src/rtl/top/hte_acks.sv",
    "build/eco/src/rtl/top/hte_apb.sv",
    "build/eco/src/rtl/top/hte_broadcast.sv",
    "build/eco/src/rtl/top/hte_cam.sv",
    "build/eco/src/rtl/top/hte_drop_queue.sv",
    "build/eco/src/rtl/top/hte_grant.sv",
    "build/eco/src/rtl/top/hte_install.sv",
    "build/eco/src/rtl/top/hte_learn.sv",
    "build/eco/src/rtl/top/hte_occupancy.sv",
    "build/eco/src/rtl/top/hte_regs.sv",
    "build/eco/src/rtl/top/hte_release_out.sv",
    "build/eco/src/rtl/top/hte_release_pick.sv",
    "build/eco/src/rtl/top/hte_reset.sv",
    "build/eco/src/rtl/top/hte_slot_choice.sv",
    "build/eco/src/rtl/top/hte_solicit.sv",
    "build/eco/src/rtl/top/hte_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hte_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/src/tb/hte_ref_pkg.sv",
      "build/eco/src/tb/hte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=learn",
      "+test=limits",
      "+test=ecc",
      "+test=cpu",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=glean_bus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hte_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "hte_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
