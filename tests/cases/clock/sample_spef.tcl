# Parasitics of a clock test layout for make check-clock-test, estimated from placement
# The test layouts route the clk trunk alone, so an extraction would leave their other
# clock nets bare. The SPEF is written into the build folder and never committed.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_def $::env(SAMPLE_DEF)
read_sdc $::env(SAMPLE_SDC)

# Clock nets are estimated only once the clocks are propagated.
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement -spef_file $::env(SAMPLE_SPEF)
