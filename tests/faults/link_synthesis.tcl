# synthesized netlist linked into the database that the sign-off reads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set netlist [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/synth/plrx_chip.v"}]
set database [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/final/plrx_chip.odb"}]
read_verilog $netlist
link_design plrx_chip

# The old database is removed first, because a copied build folder can share its files with
# the real one, and writing into it would change that too.
file delete $database
write_db $database
