{
  "top": "acq_engine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_async_fifo.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_control.sv",
    "rtl/acq_corner_turn.sv",
    "rtl/acq_doppler_fft.sv",
    "rtl/acq_doppler_fft_rotate.sv",
    "rtl/acq_doppler_fft_rotate45.sv",
    "rtl/acq_doppler_fft_stage.sv",
    "rtl/acq_engine.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_address.sv",
    "rtl/acq_fft_lane.sv",
    "rtl/acq_fft_multiplier.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_grid.sv",
    "rtl/acq_grid_power.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_link.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_256x48.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 7.405,
      "target_ns": 7.405
    },
    {
      "port": "clk_smp",
      "period_ns": 15.273,
      "target_ns": 15.273
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/acq_link_checker.sv",
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=packet_errors",
      "+test=abort",
      "+test=load_order",
      "+test=windows",
      "+test=acq_reset",
      "+test=smp_reset",
      "+test=reset_length +seed=1",
      "+test=snapshot"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_cycle_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
