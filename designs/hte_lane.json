{
  "top": "hte_lane",
  "files": [
    "rtl/hte_pkg.sv",
    "rtl/common/hte_clock_gate.sv",
    "rtl/common/hte_sram.sv",
    "rtl/common/hte_sync.sv",
    "rtl/lane/hte_lane_pkg.sv",
    "rtl/lane/hte_lane.sv",
    "rtl/lane/hte_lane_compare.sv",
    "rtl/lane/hte_lane_glean_queue.sv",
    "rtl/lane/hte_lane_secded.sv",
    "rtl/lane/hte_lane_subnet.sv",
    "rtl/lane/hte_lane_write_engine.sv",
    "rtl/lane/hte_lane_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hte_tb",
    "files": [
      "rtl/top/hte.sv",
      "rtl/top/hte_acks.sv",
      "rtl/top/hte_apb.sv",
      "rtl/top/hte_broadcast.sv",
      "rtl/top/hte_cam.sv",
      "rtl/top/hte_drop_queue.sv",
      "rtl/top/hte_grant.sv",
      "rtl/top/hte_install.sv",
      "rtl/top/hte_learn.sv",
      "rtl/top/hte_occupancy.sv",
      "rtl/top/hte_regs.sv",
      "rtl/top/hte_release_out.sv",
      "rtl/top/hte_release_pick.sv",
      "rtl/top/hte_reset.sv",
      "rtl/top/hte_slot_choice.sv",
      "rtl/top/hte_solicit.sv",
      "rtl/top/hte_station.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/hte_ref_pkg.sv",
      "tb/hte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hte_lane_func.sdc"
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
