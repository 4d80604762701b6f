# Crossings between the pad clocks, for the func and mbist modes and the layout flow

# hold between the pad clocks
# clk, adc_clk and spi_sclk are asynchronous, so hold is cut both ways for each pair that
# meets (adc_clk and spi_sclk never do). No clock groups are set, so every crossing below
# keeps a bound and a path between these clocks that no entry covers stays timed and shows up.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {adc_clk spi_sclk}]
set_false_path -hold -from [get_clocks {adc_clk spi_sclk}] -to [get_clocks clk]

# FIFO pointers
# The Gray pointers are bounded to one clk period, the shorter of the two clocks, so that
# the bits of one pointer value reach their synchronizers within one cycle of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_cap_fifo/write_gray*] \
    -to [get_cells u_core/u_cap_fifo/pointer_sync*u_write_sync/stage1*]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_cap_fifo/read_gray*] \
    -to [get_cells u_core/u_cap_fifo/pointer_sync*u_read_sync/stage1*]

# single-bit synchronizers
# Levels and toggles into two-flop synchronizers, bounded to one clk period: the run request
# into adc_clk (which also carries the MBIST stop), its acknowledge, the overflow toggle and
# the SPI request toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_cap_fifo/run_request*] \
    -to [get_cells u_core/u_cap_fifo/u_run_sync/stage1*]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_cap_fifo/adc_run*] \
    -to [get_cells u_core/u_cap_fifo/u_ack_sync/stage1*]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_cap_fifo/overflow_toggle*] \
    -to [get_cells u_core/u_cap_fifo/u_overflow_sync/stage1*]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_spi_slave/spi_req_toggle*] \
    -to [get_cells u_core/u_reg_file/u_req_sync/stage1*]

# chip select into clk
# The bound counts from the falling spi_sclk edge that the input delay refers to, so it
# holds the host's 20 ns and one clk period.
set_max_delay [expr {20.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] \
    -to [get_cells u_core/u_clk_rst/u_cs_sync/stage1*]

# SPI request fields
# The fields stay unchanged from their toggle to the next request, and clk takes them in the
# cycle after the toggle leaves its synchronizer. With the toggle's bound they arrive at
# least one clk cycle before they are read.
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_core/u_spi_slave/spi_write* u_core/u_spi_slave/spi_space*
        u_core/u_spi_slave/spi_addr* u_core/u_spi_slave/spi_wdata*}] \
    -to [get_clocks clk]

# SPI read data
# spi_rdata holds from the end of an access to the next request, and the SPI side loads it
# at the last dummy bit, at least 400 ns after the request. One clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_reg_file/spi_rdata*] \
    -to [get_clocks spi_sclk]

# SPI hold flag
# The flag joins chip select in the SPI domain's reset, and it only falls while chip select
# is high. The reset is therefore released by chip select, which is timed, and the flag
# needs only a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_clk_rst/spi_hold*] \
    -to [get_clocks spi_sclk]

# clk reset into the SPI request registers
# The held SPI request is cleared by the clk reset. When that reset is released the hold
# flag still keeps the transfer state in reset, so the request registers cannot load, and
# the release needs only a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core/u_clk_rst/u_clk_rst_sync/stage2*] \
    -to [get_clocks spi_sclk]

# static configuration into adc_clk
# IMP_LEVEL and SYNC_ENERGY_MIN change only while the receiver is disabled, when the capture
# side is held clear, so they have no synchronizer and are bounded to one adc_clk period.
set_max_delay 40.0 -ignore_clock_latency \
    -from [get_cells {u_core/u_reg_file/imp_level* u_core/u_reg_file/sync_energy_min*}] \
    -to [get_clocks adc_clk]

# scan lockup latches
# The layout puts a lockup latch wherever a chain moves to another clock tree. Outside scan
# the chains are idle, so the path from such a latch into the next tree's flop is bounded to
# one clk period. The latches exist only once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay $clk_period -ignore_clock_latency -from $lockups \
        -to [get_clocks {clk adc_clk spi_sclk llr_div}]
}
