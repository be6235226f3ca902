{
  "top": "rse_slice",
  "files": [
    "rtl/rse_icg.sv",
    "rtl/rse_sram.sv",
    "rtl/rse_fp32_add.sv",
    "rtl/rse_add_tree.sv",
    "rtl/rse_prng.sv",
    "rtl/rse_round.sv",
    "rtl/rse_lane_write.sv",
    "rtl/rse_slice_ctrl.sv",
    "rtl/rse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "otaru_rse_tb",
    "files": [
      "rtl/rse_sync.sv",
      "rtl/rse_reset_sync.sv",
      "rtl/rse_ingress.sv",
      "rtl/rse_tracker.sv",
      "rtl/rse_egress.sv",
      "rtl/rse_regs.sv",
      "rtl/otaru_rse.sv",
      "tb/fakeram_256x64.v",
      "tb/icg_model/ICGx1_ASAP7_75t_R.v",
      "tb/otaru_rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=e4m3",
      "+test=masks",
      "+test=special",
      "+test=apply_tail",
      "+test=registers",
      "+test=resets",
      "+test=index_errors",
      "+test=padding",
      "+test=latency",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/rse_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
