rtl/cell_sync.v
rtl/cell_clock_gate.v
rtl/cell_latch.v
rtl/cell_clock_mux.v
rtl/cell_reset_mux.v
rtl/ram_2p_512x32.v
rtl/ram_2p_256x32.v
rtl/ram_1p_512x32.v
rtl/ram_1p_512x64.v
rtl/clk_rst.v
rtl/cap_adc.v
rtl/pre_delay.v
rtl/pre_corr.v
rtl/cap_fifo.v
rtl/frm_ctrl.v
rtl/fft_twiddle.v
rtl/fft_core.v
rtl/tone_twiddle.v
rtl/tone_dot.v
rtl/tone_square.v
rtl/tone_divider.v
rtl/tone_slicer.v
rtl/tone_pass.v
rtl/noise_map.v
rtl/demap.v
rtl/llr_out.v
rtl/spi_slave.v
rtl/reg_file.v
rtl/mbist_ctrl.v
rtl/plrx_core.v
rtl/plrx_chip.v
