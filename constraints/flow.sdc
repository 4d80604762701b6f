# Layout flow constraints, func and mbist at once with the scan enable free

set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here environment.sdc]

# functional clocking
# test_mode stays at 0 here. Left free, it would time the adc_clk and spi_sclk domains on
# the 8.51 ns clk through their test muxes. The capture paths of scan are held by the shift
# mode instead.
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]

# scan enable
# scan_en is left free so that repair sees the shift paths. It switches only between shift
# and capture at the test clock rate, so it is bounded to 20 ns from the pin and its hold
# is cut.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# FIFO port A
# The port A clock mux is free here, so both of its clocks reach the macros. The at-speed
# MBIST reads on clk are repaired, and the two static crossings of func and mbist are bounded
# as in those modes.
set_max_delay 8.51 -ignore_clock_latency -from [get_cells u_core/fifo_ram*/a_dout*] \
    -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks adc_clk] \
    -to [get_pins {u_core/fifo_ram*/u_sram/A_ADDR* u_core/fifo_ram*/u_sram/A_DIN*
        u_core/fifo_ram*/u_sram/A_MEN u_core/fifo_ram*/u_sram/A_WEN}]

# The mux passes one clock at a time, so a port A read launched on one of its clocks and
# caught on the other does not exist.
set_false_path -from [get_clocks clk] -through [get_pins u_core/fifo_ram*/u_sram/A_DOUT*] \
    -to [get_clocks adc_clk]
set_false_path -from [get_clocks adc_clk] -through [get_pins u_core/fifo_ram*/u_sram/A_DOUT*] \
    -to [get_clocks clk]
