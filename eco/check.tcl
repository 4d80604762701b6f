# Metal-only ECO, checks on the joined DEF: the router's rule check and antennas, and its netlist

set out $::env(ECO_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(ECO_THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ECO_DEF)

set violations [detailed_route -check_only -output_drc $out/eco_drc.rpt]
check_antennas -report_file $out/eco_antenna.rpt
set opens [check_wiring]
write_verilog $out/eco.v
puts "rule violations: $violations, wiring faults: $opens"
