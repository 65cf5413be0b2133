{
  "top": "tical",
  "files": [
    "rtl/tical_sync.sv",
    "rtl/tical_clock_gate.sv",
    "rtl/tical_clock_switch.sv",
    "rtl/tical_sram_record.sv",
    "rtl/tical_sram_table.sv",
    "rtl/tical_clocks.sv",
    "rtl/tical_correct_multiply.sv",
    "rtl/tical_correct.sv",
    "rtl/tical_capture.sv",
    "rtl/tical_fit_multiplier.sv",
    "rtl/tical_fit_sums.sv",
    "rtl/tical_fit.sv",
    "rtl/tical_regs_word.sv",
    "rtl/tical_regs.sv",
    "rtl/tical.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp_a",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_smp_b",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tical_tb",
    "files": [
      "tb/tical_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/fit_vectors.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream_a",
      "+test=stream_sweep_b",
      "+test=workload",
      "+test=overrange",
      "+test=sums",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=3",
      "+test=rate_switch",
      "+test=collisions",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tical_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/tical_flow.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_at_six_multipliers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
