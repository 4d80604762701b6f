# Port budgets of the func and mbist modes, all at the pins

# ADC data, valid 2 to 16 ns after the rising adc_clk edge
set_input_delay -clock adc_clk -max 16.0 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 2.0 [get_ports adc_data*]

# LLR bus against the forwarded clock, 7.5 ns setup and 1 ns hold at the host
set_output_delay -clock llr_clk -max 7.5 [get_ports {llr_data* llr_valid llr_sos}]
set_output_delay -clock llr_clk -min -1.0 [get_ports {llr_data* llr_valid llr_sos}]

# SPI inputs, launched by the host on the falling spi_sclk edge and valid 0 to 20 ns after it
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# SPI output
# spi_miso leaves on a rising edge and the host samples it on the next rising edge, which
# is the default single-cycle check, so no multicycle path is set.
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# chip reset
# rst_n is asynchronous and reaches the reset synchronizers. It is bounded to one clk
# period and its hold is cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan pins outside scan
# With scan_en at 0 the chains are idle, so scan_in only needs a bound and no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# irq and scan_out
# The host reads irq at any time and only a tester reads scan_out, so both are bounded to
# 20 ns from their registers instead of being timed against a clock.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {irq scan_out*}]
