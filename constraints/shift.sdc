# Scan mode, with every domain on the clk pad at 20 MHz

set here [file dirname [info script]]
source [file join $here environment.sdc]

# test clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test mode
# test_mode 1 selects the clk pad in every test clock mux, llr_div's too, and lets rst_n
# drive every reset directly. The adc_clk and spi_sclk pads then drive nothing.
set_case_analysis 1 [get_ports test_mode]

# tester inputs, applied 5 to 20 ns after the rising clk edge
# scan_en gets a delay like any tester input and no case analysis, so both the shift paths
# and the capture paths, where the former domains meet on one clock, are timed for setup
# and hold.
set test_inputs [get_ports {scan_en scan_in* adc_data* spi_mosi spi_cs_n}]
set_input_delay -clock clk -max 20.0 $test_inputs
set_input_delay -clock clk -min 5.0 $test_inputs

# tester strobes, 10 ns before the next rising edge
# llr_clk leaves from a falling-edge flop here, which sets this margin.
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# chip reset
# rst_n reaches every register's reset through the bypass muxes. The tester holds it steady
# through shift and capture, so it is bounded to one test period and its hold is cut.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
