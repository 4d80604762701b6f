# libraries, design and constraints for every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# slow corner for setup, and the fast corner for hold once the tree is built
set corners {slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}}
if {[lsearch {cts route finish} $stage] >= 0} {
    lappend corners fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
    define_corners {*}[dict keys $corners]
}
dict for {corner names} $corners {
    lassign $names cells pads memories
    set option [expr {[dict size $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
    read_liberty {*}$option $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
    foreach macro $macro_names {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib
    }
}

if {[info exists ::env(FLOW_INPUT_DB)] && $::env(FLOW_INPUT_DB) ne ""} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macro_names {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design plrx_chip
}

read_sdc $::env(FLOW_SDC)

# pads are instantiated by hand, never used for repair
set_dont_use sg13g2_IOPad*

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
