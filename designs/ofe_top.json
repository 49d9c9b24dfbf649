{
  "top": "ofe_top",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_antenna.sv",
    "rtl/ofe_arbiter.sv",
    "rtl/ofe_cfg_decoder.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_clock_mux.sv",
    "rtl/ofe_deskew.sv",
    "rtl/ofe_elastic_buffer.sv",
    "rtl/ofe_fft.sv",
    "rtl/ofe_fft_coefficient.sv",
    "rtl/ofe_fft_event_delay.sv",
    "rtl/ofe_fft_flop_delay.sv",
    "rtl/ofe_fft_generator.sv",
    "rtl/ofe_fft_input.sv",
    "rtl/ofe_feed_register.sv",
    "rtl/ofe_fft_multiplier.sv",
    "rtl/ofe_fft_sram_delay.sv",
    "rtl/ofe_fft_stage.sv",
    "rtl/ofe_fft_twiddle_1024.sv",
    "rtl/ofe_fft_twiddle_16.sv",
    "rtl/ofe_fft_twiddle_256.sv",
    "rtl/ofe_fft_twiddle_64.sv",
    "rtl/ofe_out_fifo.sv",
    "rtl/ofe_regfile_32x46.sv",
    "rtl/ofe_regfile_64x64.sv",
    "rtl/ofe_reset_ctrl.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_ring.sv",
    "rtl/ofe_rotator.sv",
    "rtl/ofe_scheduler.sv",
    "rtl/ofe_sram_128x64.sv",
    "rtl/ofe_sram_256x256.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_symbol_ctrl.sv",
    "rtl/ofe_symbol_ctrl_timing.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane0_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane1_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane2_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane3_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane4_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane5_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane6_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane7_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_top_tb",
    "files": [
      "tb/ofe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=carriers",
      "+test=config",
      "+test=backpressure",
      "+test=lanes",
      "+test=resets",
      "+test=silence",
      "+test=searches"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "ofe_antenna"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofe_top/config.mk",
    "sdc": [
      "constraints/ofe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
