# Layout flow constraints, func and mbist at once with the scan enable free

set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here environment.sdc]

# functional clocking
# test_mode stays at 0 here. Left free, it would time the adc_clk and spi_sclk domains on
# the core clk through their test muxes. The capture paths of scan are held by the shift
# mode instead.
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]

# scan enable and scan inputs
# scan_en is left free so that repair sees the shift paths. The tester drives both pins
# from the clk edge, so they get an input delay of 0 on clk, which gives their paths a start
# and makes every SCE and first SCD pin an endpoint. They change only at the 50 ns test
# clock, so the bound of 20 ns from the pin replaces the clk period here and hold is cut.
# The shift scene of the flow times them against their real tester window.
set_input_delay -clock clk 0.0 [get_ports {scan_en scan_in*}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en scan_in*}]
set_false_path -hold -from [get_ports {scan_en scan_in*}]

# FIFO port A
# The port A clock mux is free here, so both of its clocks reach the macros. The at-speed
# MBIST reads on clk are repaired, and the two static crossings of func and mbist are bounded
# as in those modes.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/fifo_ram*/a_dout*] \
    -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] \
    -to [get_pins {u_core/fifo_ram*/u_sram/A_ADDR* u_core/fifo_ram*/u_sram/A_DIN*
        u_core/fifo_ram*/u_sram/A_MEN u_core/fifo_ram*/u_sram/A_WEN}]

# The mux passes one clock at a time, so a port A read launched on one of its clocks and
# caught on the other does not exist. The same holds for the port A output registers, which
# both clocks reach here: their scan paths into each other and into the next lockup latch are
# launched and caught by the same clock.
set_false_path -from [get_clocks clk] -through [get_pins u_core/fifo_ram*/u_sram/A_DOUT*] \
    -to [get_clocks adc_clk]
set_false_path -from [get_clocks adc_clk] -through [get_pins u_core/fifo_ram*/u_sram/A_DOUT*] \
    -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_pins u_core/fifo_ram*/a_dout*/Q] \
    -to [get_clocks adc_clk]
