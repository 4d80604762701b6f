{
  "top": "plrx_chip",
  "files": [
    "rtl/cell_sync.v",
    "rtl/cell_clock_gate.v",
    "rtl/cell_latch.v",
    "rtl/cell_clock_mux.v",
    "rtl/cell_reset_mux.v",
    "rtl/ram_2p_512x32.v",
    "rtl/ram_2p_256x32.v",
    "rtl/ram_1p_512x32.v",
    "rtl/ram_1p_512x64.v",
    "rtl/clk_rst.v",
    "rtl/cap_adc.v",
    "rtl/pre_delay.v",
    "rtl/pre_corr.v",
    "rtl/cap_fifo.v",
    "rtl/frm_ctrl.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_core.v",
    "rtl/tone_twiddle.v",
    "rtl/tone_dot.v",
    "rtl/tone_square.v",
    "rtl/tone_divider.v",
    "rtl/tone_slicer.v",
    "rtl/tone_pass.v",
    "rtl/noise_map.v",
    "rtl/demap.v",
    "rtl/llr_out.v",
    "rtl/spi_slave.v",
    "rtl/reg_file.v",
    "rtl/mbist_ctrl.v",
    "rtl/plrx_core.v",
    "rtl/plrx_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "plrx_tb",
    "files": [
      "tb/cells.v",
      "tb/plrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=twoframes",
      "+test=preamble",
      "+test=short",
      "+test=long",
      "+test=guardmax",
      "+test=impulse",
      "+test=erasure",
      "+test=spi",
      "+test=mbist",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/mbist.sdc"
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
