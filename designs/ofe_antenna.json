{
  "top": "ofe_antenna",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_antenna.sv",
    "rtl/ofe_elastic_buffer.sv",
    "rtl/ofe_deskew.sv",
    "rtl/ofe_scheduler.sv",
    "rtl/ofe_rotator.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_top_tb",
    "files": [
      "rtl/ofe_arbiter.sv",
      "rtl/ofe_cfg_decoder.sv",
      "rtl/ofe_clock_mux.sv",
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
      "rtl/ofe_ring.sv",
      "rtl/ofe_sram_128x64.sv",
      "rtl/ofe_sram_256x256.sv",
      "rtl/ofe_sram_256x64.sv",
      "rtl/ofe_symbol_ctrl.sv",
      "rtl/ofe_symbol_ctrl_timing.sv",
      "rtl/ofe_top.sv",
      "tb/ofe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_antenna0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofe_antenna/config.mk",
    "sdc": [
      "constraints/ofe_antenna.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
