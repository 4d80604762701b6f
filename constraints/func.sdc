# Functional mode, with every clock from its own pad and FIFO port A on adc_clk

set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here environment.sdc]

# test pins at their functional values
# test_mode 0 passes the pad clocks through the test clock muxes and releases resets through
# the synchronizers, and scan_en 0 keeps the chains idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# FIFO port A clock
# The MBIST select of the port A clock mux is 0 outside MBIST, so port A writes on adc_clk.
set_case_analysis 0 [get_pins u_core/u_cap_fifo/u_port_a_clock/u_cell/S]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]

# FIFO port A read data into the MBIST comparator
# Port A never reads outside MBIST, so its output registers on adc_clk hold still and reach
# the comparator in clk as a static crossing, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/fifo_ram*/a_dout*] \
    -to [get_clocks clk]
