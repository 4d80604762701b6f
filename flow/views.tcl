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
# The mode steps need a Liberty only for the driving cell, and take the slow one.
set corners {
    slow {slow 1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typical {typ 1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
    fast {fast 1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
set modes {func shift mbist}
set corner [expr {$step in $modes ? "slow" : $step}]
if {[dict exists $corners $corner]} {
    lassign [dict get $corners $corner] prefix cells pads memories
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

# constraints of one mode
# The mode's files are read as the flow reads them and written back as one file with every
# object resolved, for the routed chip with its clocks propagated.
set constraints $::env(VIEWS_CONSTRAINTS)
if {$step in $modes} {
    read_sdc [file join $constraints $step.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/sdc/plrx_chip_$step.sdc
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
read_sdc [file join $constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $out/spef/plrx_chip_$step.spef
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# The forwarded clock is dropped before the model is written. Left in, it makes llr_clk a
# clock at an output, which the model times against itself with negative delays, and OpenSTA
# warns on that arc when it reads the model. Without it llr_clk gets its arc from the falling
# clk edge.
delete_generated_clock [get_clocks llr_clk]
write_timing_model -library_name plrx_chip_$step $out/lib/plrx_chip_$step.lib
