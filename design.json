{
  "top": "ssc_top",
  "files": [
    "rtl/ssc_pkg.sv",
    "rtl/ssc_bank.sv",
    "rtl/ssc_bank_line_state.sv",
    "rtl/ssc_bank_miss.sv",
    "rtl/ssc_bank_queue.sv",
    "rtl/ssc_bank_write_buffer.sv",
    "rtl/ssc_clamp.sv",
    "rtl/ssc_clock_gate.sv",
    "rtl/ssc_ram_256x64.sv",
    "rtl/ssc_ram_64x28.sv",
    "rtl/ssc_reset_sync.sv",
    "rtl/ssc_sync.sv",
    "rtl/ssc_top.sv",
    "rtl/ssc_top_ahb.sv",
    "rtl/ssc_top_fault_detector.sv",
    "rtl/ssc_top_l2_arbiter.sv",
    "rtl/ssc_top_port_queue.sv",
    "rtl/ssc_top_power.sv",
    "rtl/ssc_top_region.sv",
    "rtl/ssc_top_request_xbar.sv",
    "rtl/ssc_top_return_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssc_tb",
    "files": [
      "tb/ssc_ref_model.sv",
      "tb/ssc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss",
      "+test=protect",
      "+test=reset_clk",
      "+test=reset_hclk,hclk_registers,hclk_ready",
      "+test=sleep,wake_rail",
      "+test=directed,returns",
      "+test=writeback_hazard",
      "+test=model_findings",
      "+test=write_buffer,saturation +seed=22"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ssc_ref_model.sv",
  "macros": [
    "ssc_bank",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssc_top/config.mk",
    "sdc": [
      "constraints/ssc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
