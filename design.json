{
  "top": "dsb",
  "files": [
    "rtl/dsb_pkg.sv",
    "rtl/dsb_sync.sv",
    "rtl/dsb_clock_gate.sv",
    "rtl/dsb_ram_64x64.sv",
    "rtl/dsb_apb.sv",
    "rtl/dsb_regs.sv",
    "rtl/dsb_host_in.sv",
    "rtl/dsb_cluster_in.sv",
    "rtl/dsb_wb_admit.sv",
    "rtl/dsb_lookup.sv",
    "rtl/dsb_tracker.sv",
    "rtl/dsb_wb_table.sv",
    "rtl/dsb_bcast.sv",
    "rtl/dsb_buf_write.sv",
    "rtl/dsb_buffer.sv",
    "rtl/dsb_rsp_sched.sv",
    "rtl/dsb_host_out.sv",
    "rtl/dsb.sv"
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
    "top": "dsb_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/dsb_tb_pkg.sv",
      "tb/dsb_ref.sv",
      "tb/dsb_models.sv",
      "tb/dsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_stream",
      "+test=credit_loop",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=races",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=enables",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsb_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}