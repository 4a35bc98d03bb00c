{
  "top": "tical",
  "files": [
    "rtl/tical.sv",
    "rtl/tical_capture.sv",
    "rtl/tical_clock_gate.sv",
    "rtl/tical_coef_out.sv",
    "rtl/tical_fft.sv",
    "rtl/tical_fft_butterfly.sv",
    "rtl/tical_fft_twiddle.sv",
    "rtl/tical_peak.sv",
    "rtl/tical_readout.sv",
    "rtl/tical_readout_alignment.sv",
    "rtl/tical_readout_inverse_dft.sv",
    "rtl/tical_regs.sv",
    "rtl/tical_reset_sync.sv",
    "rtl/tical_ring_node.sv",
    "rtl/tical_solver.sv",
    "rtl/tical_solver_divider.sv",
    "rtl/tical_solver_multiplier.sv",
    "rtl/tical_sram_256x16.sv",
    "rtl/tical_sram_256x32.sv",
    "rtl/tical_sram_256x48.sv",
    "rtl/tical_sram_64x64.sv",
    "rtl/tical_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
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
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=resets",
      "+test=drift",
      "+test=rank",
      "+test=images",
      "+test=guard",
      "+test=skip",
      "+test=offset",
      "+test=nodata",
      "+test=window",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tical_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_140.mk",
    "sdc": [
      "constraints/tical_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 2376
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
