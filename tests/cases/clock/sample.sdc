create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
