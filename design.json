{
  "top": "trg_chip",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_baseline.sv",
    "rtl/trg_bsr_input.sv",
    "rtl/trg_bsr_output.sv",
    "rtl/trg_capture.sv",
    "rtl/trg_chip.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_core.sv",
    "rtl/trg_crossing.sv",
    "rtl/trg_datapath.sv",
    "rtl/trg_dct.sv",
    "rtl/trg_mac_lane.sv",
    "rtl/trg_mbist.sv",
    "rtl/trg_merge.sv",
    "rtl/trg_regs.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_shape.sv",
    "rtl/trg_spi.sv",
    "rtl/trg_sram.sv",
    "rtl/trg_status_crossing.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_tap.sv",
    "rtl/trg_threshold.sv",
    "rtl/trg_timestamp.sv",
    "rtl/trg_tot.sv",
    "rtl/trg_trace.sv",
    "rtl/trg_window.sv"
  ],
  "inc": [],
  "defines": {
    "TRACE_WORDS": "512"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "TRACE_WORDS": "512"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=threshold",
      "+test=tot",
      "+test=shape",
      "+test=events",
      "+test=baseline",
      "+test=gap",
      "+test=spi+pps",
      "+test=jtag+mbist_reset",
      "+test=boundary",
      "+test=resets+spi_reset",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
