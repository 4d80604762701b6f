# Functional clocks, for the func and mbist modes and the layout flow

# pad clocks, asynchronous to each other
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# divided LLR clock
# It is created on the output of the divider's test clock mux, which passes the divider
# while test_mode is 0. A generated clock on the divider's own Q pin stops the tree builder.
create_generated_clock -name llr_div -source [get_ports clk] -divide_by 2 \
    [get_pins u_core/u_llr_out/u_div_mux/u_cell/X]

# forwarded LLR clock
# The falling-edge flop loads the inverted divider, so llr_clk rises on the clk falling
# edge 1.5 periods after each llr_div rise (master edge 4), in the middle of the byte.
create_generated_clock -name llr_clk -source [get_ports clk] -edges {4 6 8} [get_ports llr_clk]

# uncertainty, 3% of the period for setup and 50 ps for hold
set_clock_uncertainty -setup 0.256 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -setup 0.511 [get_clocks {llr_div llr_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
