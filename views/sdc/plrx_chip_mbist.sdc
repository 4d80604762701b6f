# plrx_chip constraints of the mbist mode, written by flow/views.tcl (make views)
###############################################################################
# Created by write_sdc
###############################################################################
current_design plrx_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.5100 [get_ports {clk}]
set_clock_uncertainty -setup 0.2560 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name adc_clk -period 40.0000 [get_ports {adc_clk}]
set_clock_uncertainty -setup 1.2000 adc_clk
set_clock_uncertainty -hold 0.0500 adc_clk
set_propagated_clock [get_clocks {adc_clk}]
create_clock -name spi_sclk -period 50.0000 [get_ports {spi_sclk}]
set_clock_uncertainty -setup 1.5000 spi_sclk
set_clock_uncertainty -hold 0.0500 spi_sclk
set_propagated_clock [get_clocks {spi_sclk}]
create_generated_clock -name llr_div -source [get_ports {clk}] -divide_by 2 [get_pins {u_core/u_llr_out/u_div_mux/u_cell/X}]
set_clock_uncertainty -setup 0.5110 llr_div
set_clock_uncertainty -hold 0.0500 llr_div
set_propagated_clock [get_clocks {llr_div}]
create_generated_clock -name llr_clk -source [get_ports {clk}] -edges {4 6 8} [get_ports {llr_clk}]
set_clock_uncertainty -setup 0.5110 llr_clk
set_clock_uncertainty -hold 0.0500 llr_clk
set_propagated_clock [get_clocks {llr_clk}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[0]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[0]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[10]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[10]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[11]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[11]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[1]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[1]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[2]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[2]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[3]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[3]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[4]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[4]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[5]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[5]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[6]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[6]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[7]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[7]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[8]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[8]}]
set_input_delay 2.0000 -clock [get_clocks {adc_clk}] -min -add_delay [get_ports {adc_data[9]}]
set_input_delay 16.0000 -clock [get_clocks {adc_clk}] -max -add_delay [get_ports {adc_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -clock_fall -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -clock_fall -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -clock_fall -max -add_delay [get_ports {spi_mosi}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[0]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[0]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[1]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[1]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[2]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[2]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[3]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[3]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[4]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[4]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[5]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[5]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[6]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[6]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_data[7]}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_data[7]}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_sos}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_sos}]
set_output_delay -1.0000 -clock [get_clocks {llr_clk}] -min -add_delay [get_ports {llr_valid}]
set_output_delay 7.5000 -clock [get_clocks {llr_clk}] -max -add_delay [get_ports {llr_valid}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 25.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_miso}]
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_cap_fifo/adc_run$_DFF_PN0_}]\
    -to [get_cells {u_core/u_cap_fifo/u_ack_sync/stage1$_DFF_PN0_}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_cap_fifo/overflow_toggle$_DFFE_PN0P_}]\
    -to [get_cells {u_core/u_cap_fifo/u_overflow_sync/stage1$_DFF_PN0_}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_cap_fifo/run_request$_DFF_PN0_}]\
    -to [get_cells {u_core/u_cap_fifo/u_run_sync/stage1$_DFF_PN0_}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_clk_rst/spi_hold$_DFFE_PN1P_}]\
    -to [get_clocks {spi_sclk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_clk_rst/u_clk_rst_sync/stage2$_DFF_PN0_}]\
    -to [get_clocks {spi_sclk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core/u_spi_slave/spi_req_toggle$_DFFE_PN0P_}]\
    -to [get_cells {u_core/u_reg_file/u_req_sync/stage1$_DFF_PN0_}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {scan_lockup_3_0}]\
           [get_cells {scan_lockup_3_0_tie}]\
           [get_cells {scan_lockup_3_1}]\
           [get_cells {scan_lockup_3_1_tie}]\
           [get_cells {scan_lockup_3_2}]\
           [get_cells {scan_lockup_3_2_tie}]\
           [get_cells {scan_lockup_3_3}]\
           [get_cells {scan_lockup_3_3_tie}]]\
    -to [list [get_clocks {adc_clk}]\
           [get_clocks {clk}]\
           [get_clocks {llr_div}]\
           [get_clocks {spi_sclk}]] 8.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core/u_cap_fifo/read_gray[0]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[10]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[1]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[2]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[3]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[4]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[5]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[6]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[7]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[8]$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/read_gray[9]$_DFF_PN0_}]]\
    -to [list [get_cells {u_core/u_cap_fifo/pointer_sync[0].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[10].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[1].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[2].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[3].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[4].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[5].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[6].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[7].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[8].u_read_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[9].u_read_sync/stage1$_DFF_PN0_}]] 8.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core/u_cap_fifo/write_gray[0]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[10]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[1]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[2]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[3]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[4]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[5]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[6]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[7]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[8]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_cap_fifo/write_gray[9]$_DFFE_PN0P_}]]\
    -to [list [get_cells {u_core/u_cap_fifo/pointer_sync[0].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[10].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[1].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[2].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[3].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[4].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[5].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[6].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[7].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[8].u_write_sync/stage1$_DFF_PN0_}]\
           [get_cells {u_core/u_cap_fifo/pointer_sync[9].u_write_sync/stage1$_DFF_PN0_}]] 8.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core/u_reg_file/spi_rdata[0]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[10]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[11]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[12]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[13]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[14]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[15]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[1]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[2]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[3]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[4]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[5]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[6]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[7]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[8]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/spi_rdata[9]$_DFFE_PN0P_}]]\
    -to [get_clocks {spi_sclk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core/u_reg_file/imp_level[0]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[10]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[11]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/imp_level[1]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[2]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[3]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[4]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[5]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[6]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[7]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[8]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/imp_level[9]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[0]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[10]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[11]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[12]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[13]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[14]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[15]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[1]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[2]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[3]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[4]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[5]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[6]$_DFFE_PN1P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[7]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[8]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_reg_file/sync_energy_min[9]$_DFFE_PN0P_}]]\
    -to [get_clocks {adc_clk}] 40.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core/u_spi_slave/spi_addr[0]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[10]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[11]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[1]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[2]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[3]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[4]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[5]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[6]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[7]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[8]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_addr[9]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_space$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[0]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[10]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[11]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[12]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[13]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[14]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[15]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[1]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[2]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[3]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[4]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[5]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[6]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[7]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[8]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_wdata[9]$_DFFE_PN0P_}]\
           [get_cells {u_core/u_spi_slave/spi_write$_DFFE_PN0P_}]]\
    -to [get_clocks {clk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk}]\
    -to [list [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[0]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[1]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[2]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[3]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[4]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[5]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[6]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[7]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_ADDR[8]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[0]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[10]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[11]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[12]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[13]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[14]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[15]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[16]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[17]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[18]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[19]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[1]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[20]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[21]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[22]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[23]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[24]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[25]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[26]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[27]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[28]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[29]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[2]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[30]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[31]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[3]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[4]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[5]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[6]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[7]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[8]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_DIN[9]}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_MEN}]\
           [get_pins {u_core/fifo_ram0/u_sram/A_WEN}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[0]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[1]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[2]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[3]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[4]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[5]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[6]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[7]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_ADDR[8]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[0]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[10]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[11]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[12]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[13]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[14]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[15]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[16]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[17]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[18]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[19]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[1]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[20]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[21]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[22]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[23]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[24]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[25]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[26]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[27]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[28]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[29]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[2]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[30]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[31]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[3]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[4]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[5]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[6]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[7]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[8]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_DIN[9]}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_MEN}]\
           [get_pins {u_core/fifo_ram1/u_sram/A_WEN}]] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_ports {spi_cs_n}]\
    -to [get_cells {u_core/u_clk_rst/u_cs_sync/stage1$_DFF_PN0_}] 28.5100
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]] 8.5100
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {irq}]\
           [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]] 20.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_clocks {adc_clk}]\
           [get_clocks {spi_sclk}]]
set_false_path -hold\
    -from [list [get_clocks {adc_clk}]\
           [get_clocks {spi_sclk}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {irq}]
set_load -pin_load 10.0000 [get_ports {llr_clk}]
set_load -pin_load 10.0000 [get_ports {llr_sos}]
set_load -pin_load 10.0000 [get_ports {llr_valid}]
set_load -pin_load 10.0000 [get_ports {spi_miso}]
set_load -pin_load 10.0000 [get_ports {llr_data[7]}]
set_load -pin_load 10.0000 [get_ports {llr_data[6]}]
set_load -pin_load 10.0000 [get_ports {llr_data[5]}]
set_load -pin_load 10.0000 [get_ports {llr_data[4]}]
set_load -pin_load 10.0000 [get_ports {llr_data[3]}]
set_load -pin_load 10.0000 [get_ports {llr_data[2]}]
set_load -pin_load 10.0000 [get_ports {llr_data[1]}]
set_load -pin_load 10.0000 [get_ports {llr_data[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_mosi}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_sclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 1 [get_pins {u_core/u_cap_fifo/u_port_a_clock/u_cell/S}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.0000 [current_design]
