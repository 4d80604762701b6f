# Functional clocks, for the func and mbist modes and the layout flow

# speed grade
# The core clock's period and every setup uncertainty come from the environment, where each
# sign-off configuration's modes and the flow's make set them to the grade's figures. There
# is no default, so that a session that misses one stops instead of timing the wrong grade.
foreach name {CLK_PERIOD_NS CLK_SETUP_UNCERTAINTY_NS ADC_CLK_SETUP_UNCERTAINTY_NS
        SPI_SCLK_SETUP_UNCERTAINTY_NS LLR_SETUP_UNCERTAINTY_NS} {
    if {![info exists ::env($name)]} {
        error "constraints: $name is not set"
    }
}
set clk_period $::env(CLK_PERIOD_NS)

# pad clocks, asynchronous to each other
create_clock -name clk -period $clk_period [get_ports clk]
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
# The setup figures are the specification's, rounded up. 3% of the period computed here
# would round down and lie under them (0.2307 ns against 0.231 ns at 7.69 ns).
set_clock_uncertainty -setup $::env(CLK_SETUP_UNCERTAINTY_NS) [get_clocks clk]
set_clock_uncertainty -setup $::env(ADC_CLK_SETUP_UNCERTAINTY_NS) [get_clocks adc_clk]
set_clock_uncertainty -setup $::env(SPI_SCLK_SETUP_UNCERTAINTY_NS) [get_clocks spi_sclk]
set_clock_uncertainty -setup $::env(LLR_SETUP_UNCERTAINTY_NS) [get_clocks {llr_div llr_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
