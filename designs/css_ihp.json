{
  "top": "css_top",
  "files": [
    "rtl/product/ihp_pkg.sv",
    "rtl/css_tables_pkg.sv",
    "rtl/css_latency_pkg.sv",
    "rtl/css_axis_in.sv",
    "rtl/css_config_sync.sv",
    "rtl/css_decimator.sv",
    "rtl/css_dispatch.sv",
    "rtl/css_engine.sv",
    "rtl/css_front.sv",
    "rtl/css_packer.sv",
    "rtl/css_regs.sv",
    "rtl/css_reset_sync.sv",
    "rtl/css_status_sync.sv",
    "rtl/css_sync.sv",
    "rtl/css_target_buffer.sv",
    "rtl/css_tmr_reg.sv",
    "rtl/css_top.sv",
    "rtl/css_upsampler.sv",
    "rtl/product/ihp_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.7143,
      "target_ns": 5.7143
    },
    {
      "port": "hclk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "css_tb",
    "files": [
      "tb/models/css_clock_probe_pkg.sv",
      "tb/models/sg13g2_slgcp_1.sv",
      "build/bench/src/tb/css_reference_pkg.sv",
      "build/bench/src/tb/css_tb.sv"
    ],
    "inc": [
      "build/bench/src/tb"
    ],
    "data": [
      "build/bench/src/tests/cases"
    ],
    "seconds": 2,
    "defines": [
      "HCLK_PERIOD_NS=13.3333"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=compute_reset",
      "+test=fabric_reset,framing_hreset",
      "+test=both_resets,status_start +seed=5",
      "+test=commits",
      "+test=half_written,framing_reset",
      "+test=reset_sweep,status_sweep",
      "+test=framing +seed=3",
      "+test=registers",
      "+test=cases,saturation,chroma_random",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/css_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/css_ihp/config.mk",
    "sdc": [
      "constraints/css_ihp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
