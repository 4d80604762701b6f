# Downpour-PLRX chip, 130 MHz speed grade, IHP SG13G2: the specification's limits with the core
# clock at 130 MHz and the LLR clock at half of it
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; the ceiling is twice that
cells = 64000

# slow 1.08 V 125 C for setup, fast for hold, typical for power and IR
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% per rail at 1.25 times the peak workload; sign-off measures at the
# workload itself and static drop scales with current, so 2 / 1.25
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, ring up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the chip is filled
[decks]
density = true

# core clock, 130 MHz; uncertainty 3% of the period for setup, 50 ps for hold
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.231]

# ADC sample clock, 25 MHz
[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# SPI clock, up to 20 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# LLR clock, half the core clock (65 MHz): divided inside, forwarded at the pad
[[timing.clock]]
name = "llr_div"
modes = ["func", "mbist"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.461]

[[timing.clock]]
name = "llr_clk"
modes = ["func", "mbist"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.461]

# the divided clocks, if the shift constraints define them
[[timing.clock]]
name = "llr_div"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
optional = true

[[timing.clock]]
name = "llr_clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
optional = true

# scan shift at 20 MHz, every domain on the core clock pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ADC data, 2 ns min and 16 ns max after adc_clk at the pins
[[timing.port]]
name = "adc_data*"
modes = ["func", "mbist"]
input_ns = [2.0, 16.0]
against = "pin"

# LLR bus to the forwarded clock: the host needs 7.5 ns of setup and 1 ns of hold
[[timing.port]]
name = "llr_data*"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "llr_valid"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "llr_sos"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
against = "pin"

# SPI inputs 20 ns after spi_sclk, output 25 ns before it
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
against = "pin"

# the chain takes a symbol in at most 4,000 core cycles (FIGURE symbol_cycles)
[[goal]]
figure = "bench_symbol_cycles"
max = 4000

# the outline fixed at RTL freeze: a square die of 2,230.72 um, which 53% utilization gave
[[goal]]
figure = "die_area_um2"
max = 4976200
