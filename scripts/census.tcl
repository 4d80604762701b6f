# Paths under the census margin in one mode, corner and cell Liberty revision

# libraries
# The cells come in one of two revisions of the kit's Liberty: the flow platform's copy,
# which the sign-off times with, or the kit's own newer one, which the hand-off views use.
# Pads and macros are always the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CENSUS_CORNER)
set conditions [dict create slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} \
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}]
if {![dict exists $conditions $corner]} {
    error "census: corner $corner is not slow or fast"
}
lassign [dict get $conditions $corner] cell_conditions pad_conditions memory_conditions
set revision $::env(CENSUS_CELLS)
switch $revision {
    flow {set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_conditions.lib}
    kit {set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cell_conditions.lib}
    default {error "census: cell revision $revision is not flow or kit"}
}
read_liberty $cell_lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pad_conditions.lib
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
foreach macro $macro_names {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$memory_conditions.lib
}

# layout
# A database of the layout tool can't be read here, so a stage before the final export is
# read from its DEF.
set layout $::env(CENSUS_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macro_names {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_def $layout
} else {
    read_db $layout
}

# parasitics
# A sign-off run's extraction, one file a corner in its parasitics folder. Without one the
# wires are estimated from placement with the flow platform's layer figures.
if {[info exists ::env(CENSUS_PARASITICS)] && $::env(CENSUS_PARASITICS) ne ""} {
    set spef [file join $::env(CENSUS_PARASITICS) ${corner}_$cell_conditions.spef]
    read_spef $spef
    set parasitics "extracted $spef"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# constraints, with the tree built
set mode $::env(CENSUS_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

# every endpoint under the margin, one path each
set margin 0.10
if {[info exists ::env(CENSUS_MARGIN)]} {
    set margin $::env(CENSUS_MARGIN)
}
set reports $::env(CENSUS_REPORTS)
file mkdir $reports
set summary [open [file join $reports summary.txt] w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "cells $revision $cell_lib"
puts $summary "layout $layout"
puts $summary "parasitics $parasitics"
puts $summary "period $::env(CLK_PERIOD_NS)"
puts $summary "margin $margin"
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin \
        -sort_by_slack -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 \
        > [file join $reports $check.rpt]
    puts $summary "$check paths [llength $ends]"
    puts $summary "$check worst [format %.4f [worst_slack -$delay]]"
}

# worst paths of the named classes, under the margin or not
# Each macro's reads and inputs, and the endpoints of the units whose logic binds first.
set named {}
foreach macro [get_cells u_core/*/u_sram] {
    lappend named -from $macro 1 -to $macro 1
}
foreach unit {u_fft_core u_tone_pass u_noise_map u_reg_file u_llr_out} {
    lappend named -to [get_cells u_core/$unit/*] 40
}
lappend named -to [get_ports llr_*] 10
foreach {check delay} {setup max hold min} {
    set file [file join $reports named_$check.rpt]
    close [open $file w]
    set count 0
    foreach {direction objects paths} $named {
        set options [list -path_delay $delay $direction $objects -group_path_count $paths \
            -endpoint_path_count 1 -sort_by_slack]
        incr count [llength [find_timing_paths {*}$options]]
        report_checks {*}$options -format full_clock_expanded -fields {input_pin slew cap fanout} \
            -digits 4 >> $file
    }
    puts $summary "$check named $count"
}
puts $summary "end"
close $summary
