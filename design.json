{
  "top": "dab_engine",
  "files": [
    "rtl/dab_cfg_sync.sv",
    "rtl/dab_clock_gate.sv",
    "rtl/dab_cnt_sync.sv",
    "rtl/dab_dot.sv",
    "rtl/dab_drain.sv",
    "rtl/dab_fp_add.sv",
    "rtl/dab_fp_floor.sv",
    "rtl/dab_fp_mul.sv",
    "rtl/dab_front_end.sv",
    "rtl/dab_gather.sv",
    "rtl/dab_lane.sv",
    "rtl/dab_pipe.sv",
    "rtl/dab_query_in.sv",
    "rtl/dab_regs.sv",
    "rtl/dab_reset_sync.sv",
    "rtl/dab_sample_out.sv",
    "rtl/dab_scalar.sv",
    "rtl/dab_scatter.sv",
    "rtl/dab_sram_grad.sv",
    "rtl/dab_sram_value.sv",
    "rtl/dab_sync.sv",
    "rtl/dab_value_load.sv",
    "rtl/dab_window_ctl.sv",
    "rtl/dab_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1494,
      "target_ns": 1.1494
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dab_tb",
    "files": [
      "tb/dab_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=edge",
      "+test=protocol",
      "+test=pacing",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=commits",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dab_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dab_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}