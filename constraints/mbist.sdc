# MBIST mode, the functional clocks with FIFO port A on clk for the at-speed reads

set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here environment.sdc]

# test pins at their functional values
# MBIST runs with test_mode 0, so the pad clocks pass the test clock muxes, and with the
# chains idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# FIFO port A clock
# The MBIST controller sets the port A clock mux select once the FIFO writes have stopped,
# so the March reads on port A are timed on clk, as the macros' A_DOUT arcs count from A_CLK.
set_case_analysis 1 [get_pins u_core/u_cap_fifo/u_port_a_clock/u_cell/S]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]

# FIFO port A write pins
# With port A on clk the write pins are still driven from adc_clk. MBIST stops the FIFO
# writes through its handshake before it moves the clock mux, so these pins are static
# here and bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] \
    -to [get_pins {u_core/fifo_ram*/u_sram/A_ADDR* u_core/fifo_ram*/u_sram/A_DIN*
        u_core/fifo_ram*/u_sram/A_MEN u_core/fifo_ram*/u_sram/A_WEN}]
