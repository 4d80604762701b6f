# hand-off views of the routed chip: one step per OpenROAD session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set_thread_count $::env(VIEWS_THREADS)

# Liberty of the step's corner only. With several corners in one session a generated
# clock's latency mixes them, so every corner's view is written in a session of its own.
set corners {
    slow {slow 1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typical {typ 1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
    fast {fast 1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
if {[dict exists $corners $step]} {
    lassign [dict get $corners $step] prefix cells pads memories
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${prefix}_$cells.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_${prefix}_$pads.lib
    foreach macro $macro_names {
        read_liberty $kit/sg13g2_sram/lib/${macro}_${prefix}_$memories.lib
    }
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_names {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(VIEWS_DEF)

# abstract and netlist, which no corner changes
if {$step eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/lef/plrx_chip.lef
    write_verilog $out/netlist/plrx_chip.v
    write_verilog -include_pwr_gnd $out/netlist/plrx_chip.pg.v
    exit
}

# parasitics
# The kit gives one calibrated rule set, so the slow and fast corners take its extraction
# scaled to max and min RC.
set scale [dict get {slow 1.11 typical 1.0 fast 0.89} $step]
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $out/spef/plrx_chip_$step.spef

# timing view of the functional mode
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $out/spef/plrx_chip_$step.spef
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_timing_model -library_name plrx_chip_$step $out/lib/plrx_chip_$step.lib
