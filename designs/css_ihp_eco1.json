{
  "top": "css_top",
  "files": [
    "build/eco1/src/rtl/product/ihp_pkg.sv",
    "build/eco1/src/rtl/css_tables_pkg.sv",
    "build/eco1/src/rtl/css_latency_pkg.sv",
    "build/eco1/src/rtl/css_axis_in.sv",
    "build/eco1/src/rtl/css_config_sync.sv",
    "build/eco1/src/rtl/css_decimator.sv",
    "build/eco1/src/rtl/css_dispatch.sv",
    "build/eco1/src/rtl/css_engine.sv",
    "build/eco1/src/rtl/css_front.sv",
    "build/eco1/src/rtl/css_packer.sv",
    "build/eco1/src/rtl/css_regs.sv",
    "build/eco1/src/rtl/css_reset_sync.sv",
    "build/eco1/src/rtl/css_status_sync.sv",
    "build/eco1/src/rtl/css_sync.sv",
    "build/eco1/src/rtl/css_target_buffer.sv",
    "build/eco1/src/rtl/css_tmr_reg.sv",
    "build/eco1/src/rtl/css_top.sv",
    "build/eco1/src/rtl/css_upsampler.sv",
    "build/eco1/src/rtl/product/ihp_clock_gate.sv"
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
      "build/eco1/src/tb/models/css_clock_probe_pkg.sv",
      "build/eco1/src/tb/models/sg13g2_slgcp_1.sv",
      "build/eco1/src/tb/css_reference_pkg.sv",
      "build/eco1/src/tb/css_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=cases",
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
