# setup and hold of the paths through the ECO's cells, on the routed ECO database with the
# hand-off parasitics, one corner a session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(PATHS_CORNER)
set names [dict create slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}]
lassign [dict get $names $corner] cells pads memories
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# the sign-off's 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach pin $::env(PATHS_THROUGH) {
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "no pin $pin"
    }
    puts "=== $corner, $delay, through $pin"
    report_checks -path_delay $delay -through [get_pins $pin] -format full_clock_expanded -digits 3
}
