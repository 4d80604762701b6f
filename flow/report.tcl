# timing of a saved stage in the sign-off modes, and the spread of each clock tree

# Each sign-off mode joins the session as a mode of its own, with a scene for each corner,
# and the parasitics are worked out again for the new scenes.
proc report_modes {parasitics file} {
    set constraints [file dirname $::env(FLOW_SDC)]
    set names [lmap mode [get_modes] {get_name $mode}]
    foreach mode {func shift mbist} {
        if {[lsearch -exact $names $mode] >= 0} {
            continue
        }
        read_sdc -mode $mode [file join $constraints $mode.sdc]
        foreach corner [dict keys $::corners] {
            set libraries [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
        if {$::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $names 0]
    {*}$parasitics

    set channel [open $file w]
    close $channel
    foreach mode {func shift mbist} {
        foreach corner [dict keys $::corners] {
            set scene ${mode}_$corner
            report_checks -scenes $scene -path_delay min_max -format slack_only >> $file
            set setup [worst_slack_of $scene max]
            set hold [worst_slack_of $scene min]
            puts [format "timing: %-12s setup %7.3f ns  hold %7.3f ns" $scene $setup $hold]
        }
    }
}

proc worst_slack_of {scene min_max} {
    set worst 1e30
    foreach path [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Latency from the clk pad to every register, latch and macro clock pin, at the edge that
# the pin takes (the fall at a lockup latch's GATE_N), at the slow corner and without
# derates, so that the spread is the trees' own. Clock gates are not registers here: they
# lead their registers by their own subtree. In the flow's mode each tree counts alone, and
# in the shift mode clk reaches every pin. FIFO port A counts on adc_clk, its functional clock.
proc report_trees {file} {
    set channel [open $file w]
    foreach {mode scene} {flow slow shift shift_slow} {
        set_mode $mode
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        hold_port_a_select 1
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set early {}
            set late {}
            foreach pin [all_registers -clock $name -clock_pins] {
                set latency [clock_pin_latency $pin $name $scene]
                if {$latency eq ""} {
                    continue
                }
                puts $channel [format "%s %s %s %.3f" $mode $name [get_full_name $pin] $latency]
                if {$early eq "" || $latency < [lindex $early 0]} {
                    set early [list $latency [get_full_name $pin]]
                }
                if {$late eq "" || $latency > [lindex $late 0]} {
                    set late [list $latency [get_full_name $pin]]
                }
            }
            if {$early ne ""} {
                puts [format "tree: %-5s %-9s latency %.3f to %.3f ns, skew %.3f ns, earliest %s, latest %s" \
                    $mode $name [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] \
                    [lindex $early 1] [lindex $late 1]]
            }
        }
        hold_port_a_select 0
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
    }
    close $channel
    set_mode flow
}

# worst setup endpoints of one unit in the func mode at the slow corner
proc report_unit_paths {unit file} {
    set_mode func
    set ends [get_pins -hierarchical -filter "direction == input" $unit/*/D]
    report_checks -scenes func_slow -path_delay max -to $ends -group_path_count 20 -format end > $file
    report_checks -scenes func_slow -path_delay max -to $ends -group_path_count 3 -fields {fanout cap slew} >> $file
    puts [format "timing: %s worst setup %.3f ns over %d endpoints" $unit [worst_unit_slack $ends] [llength $ends]]
}

proc worst_unit_slack {ends} {
    set worst 1e30
    foreach path [find_timing_paths -scenes func_slow -path_delay max -to $ends -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
