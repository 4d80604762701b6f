# hand-off views of the routed chip: one step per OpenROAD session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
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
set corner [lindex [split $step _] end]
if {$step in $modes} {
    set corner slow
}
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
    # The abstract of the die, which scripts/chip_lef.py moves to the bond pads.
    write_abstract_lef -bloat_occupied_layers $work/plrx_chip_abstract.lef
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

# The timing model is written from the mode's constraints without their driving cells,
# because write_timing_model counts the clock pin's driver into every arc and the board
# adds its own driver again, and without the forwarded clock llr_clk. Left in, llr_clk is a
# clock at an output, which the model times against itself with negative delays. Without it
# llr_clk gets its arc from the falling clk edge. Both are kept in a second file, which the
# measured arcs read at once. The model is written in a session of its own, because after
# write_timing_model a clock added or read again times the LLR bus one llr_clk period
# wrong. The port delays and loads of the same file give the arcs' clocks and the board
# load.
proc model_constraints {mode} {
    global out work
    set source [open $out/sdc/plrx_chip_$mode.sdc]
    set model [open $work/${mode}_model.sdc w]
    set measure [open $work/${mode}_measure.sdc w]
    set port_clocks [dict create]
    set loads [dict create]
    foreach line [split [read $source] \n] {
        if {[string match set_driving_cell* $line]
                || [regexp {(-name llr_clk |\[get_clocks \{llr_clk\}\]|^set_clock_uncertainty .* llr_clk$)} $line]} {
            puts $measure $line
        } else {
            puts $model $line
        }
        if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line \
                -> clock port]} {
            dict set port_clocks $port $clock
        } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
            dict set loads $port $load
        }
    }
    close $source
    close $model
    close $measure
    read_sdc $work/${mode}_model.sdc
    return [list $port_clocks $loads]
}

# Loads of the kit's output pad tables, which reach 15 pF on the 16 mA pad and 10 pF on
# the 4 mA pad, with the 10 pF board load among them.
set pad_loads {
    sg13g2_IOPadOut16mA {1 3 7 9 10 12 15}
    sg13g2_IOPadOut4mA {1 2 3 4 7 10}
}

proc output_pad {port} {
    set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    return [get_property [get_cells -of_objects $driver] ref_name]
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# Late and early arcs of the outputs, one row for each load and edge: DELAY|EARLY pin related
# type sense edge load delay slew. A timer takes the late figure from the largest of the arcs
# between two pins and the early one from the smallest, so each arc is written twice, with
# the path's maximum and its minimum delay. An arc from an input clock counts from that
# clock's edge at the pin. One from the forwarded clock llr_clk counts from the llr_clk edge
# of the host's check, so that it gives the slack at the pin again.
proc output_arcs {ports port_clocks loads file} {
    global pad_loads
    foreach port $ports {
        set board [dict get $loads $port]
        set before {}
        foreach min_max {max min} {
            set rows [output_arcs_at $port $port_clocks $min_max]
            if {![llength $rows]} {
                error "$port: no timed $min_max path reaches the port"
            }
            lappend before {*}$rows
        }
        set again {}
        foreach load [dict get $pad_loads [output_pad $port]] {
            set_load -pin_load $load [get_ports $port]
            foreach min_max {max min} {
                foreach row [output_arcs_at $port $port_clocks $min_max] {
                    puts $file "[dict get {max delay min early} [lindex $row 0]]\t[join [linsert [lrange $row 1 end] 5 $load] \t]"
                    if {$load == $board} {
                        lappend again $row
                    }
                }
            }
        }
        set_load -pin_load $board [get_ports $port]

        # The port's net ends on its pad pin and carries no parasitics, so a load set after
        # the SPEF is timed at once. The sweep must give the board load's figures again.
        if {$again ne $before} {
            error "$port: at the board load the sweep gives {$again}, the first timing {$before}"
        }
    }
}

# The arcs are measured with the board's driving cells, so that the pads see their real
# edges. The board adds its own driver at the chip's pins again, so the driver's delay is
# taken off an arc that starts at an input, read from the path's report as the increment
# on the port's line.
proc driver_delay {report port} {
    set pattern "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\] [regsub -all {[][]} $port {\\&}] \\(in\\)$"
    if {![regexp -line $pattern $report -> delay]} {
        error "no driver delay at $port in the report:\n$report"
    }
    return [expr {$delay * 1e-9}]
}

proc output_arcs_at {port port_clocks min_max} {
    set rows {}
    set clock [dict get $port_clocks $port]
    set object [get_ports $port]
    set period [[get_clocks $clock] period]
    foreach edge {rise fall} {
        set slew [get_property $object slew_${min_max}_$edge]
        if {$clock eq "llr_clk"} {
            # The path's uncertainty is read from its report, which OpenSTA's path objects
            # do not give. The report's search ends those objects, so it comes last.
            foreach end [find_timing_paths -${edge}_to $object -path_delay $min_max] {
                if {$min_max eq "max"} {
                    set window [expr {$period - [$end margin] - [$end slack]}]
                } else {
                    set window [expr {[$end slack] + [$end margin]}]
                }
                sta::redirect_string_begin
                report_checks -${edge}_to $object -path_delay $min_max -digits 6
                set text [sta::redirect_string_end]
                if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> uncertainty]} {
                    error "$port: no clock uncertainty in the path to llr_clk"
                }
                lappend rows [list $min_max $port llr_clk rising_edge {} $edge [ns [expr {$window + $uncertainty * 1e-9}]] $slew]
                break
            }
            continue
        }

        # from the clock's edges at its pin, through a register
        # Inputs with a port delay on the same clock also start on its edges, so the worst
        # path that starts at a register is taken. A hold path may launch in a later period,
        # which the delay must not count.
        set waveform [[get_clocks $clock] waveform]
        set clock_port [get_full_name [get_property [get_clocks $clock] sources]]
        foreach launch {rise fall} start $waveform {
            set register ""
            foreach end [find_timing_paths -${launch}_from [get_clocks $clock] -${edge}_to $object \
                    -path_delay $min_max -endpoint_path_count 50] {
                set register [get_full_name [[[$end path] start_path] pin]]
                if {[string first / $register] >= 0} {
                    set delay [expr {[$end data_arrival_time] - $start}]
                    set delay [expr {$delay - $period * floor($delay / $period)}]
                    break
                }
                set register ""
            }
            if {$register ne ""} {
                sta::redirect_string_begin
                report_checks -from [get_pins $register] -${edge}_to $object -path_delay $min_max \
                    -format full_clock_expanded -digits 6
                set delay [expr {$delay - [driver_delay [sta::redirect_string_end] $clock_port]}]
                lappend rows [list $min_max $port $clock [dict get {rise rising fall falling} $launch]_edge {} $edge [ns $delay] $slew]
            }
        }

        # through the chip from an input with a port delay
        foreach input [lsort [dict keys $port_clocks]] {
            set source [get_ports $input]
            if {[get_property $source direction] ne "input"} {
                continue
            }
            foreach start_edge {rise fall} {
                foreach end [find_timing_paths -${start_edge}_from $source -${edge}_to $object -path_delay $min_max] {
                    set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    sta::redirect_string_begin
                    report_checks -${start_edge}_from $source -${edge}_to $object -path_delay $min_max -digits 6
                    set delay [expr {$delay - [driver_delay [sta::redirect_string_end] $input]}]
                    set sense [expr {$start_edge eq $edge ? "positive_unate" : "negative_unate"}]
                    lappend rows [list $min_max $port $input combinational $sense $edge [ns $delay] $slew]
                }
            }
        }
    }
    return $rows
}

# Setup and hold of the inputs against the clock of their port delay: CHECK pin related
# type - data_edge - value. The data path counts from the pin, and the clock from its own
# pin, so setup is the data delay less the clock latency plus the register's setup time.
# A port path shares no clock path, so it has no reconvergence credit. The driving cells'
# delays count in both the data path and the clock latency, where the board adds its own
# again, so they cancel to within their difference between edges.
proc input_checks {port_clocks patterns file} {
    dict for {port clock} $port_clocks {
        set object [get_ports $port]
        if {[get_property $object direction] ne "input"} {
            continue
        }
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        # The worst path to a register is taken, since in shift scan_en also reaches the scan
        # outputs on the same clock. A hold path to a falling edge launches a period later
        # than its start's arrival, which the data delay must not count.
        set period [[get_clocks $clock] period]
        foreach capture {rise fall} {
            foreach edge {rise fall} {
                foreach min_max {max min} check {setup hold} {
                    set ends [find_timing_paths -${edge}_from $object -${capture}_to [get_clocks $clock] \
                        -path_delay $min_max -group_path_count 50 -endpoint_path_count 1]
                    foreach end $ends {
                        if {![$end is_check]} {
                            continue
                        }
                        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                        set data [expr {$data - $period * floor($data / $period)}]
                        set value [expr {$check eq "setup" ? $data - [$end target_clk_delay] + [$end margin]
                            : [$end target_clk_delay] + [$end margin] - $data}]
                        set type ${check}_[dict get {rise rising fall falling} $capture]
                        puts $file "check\t$port\t$clock\t$type\t\t$edge\t\t[ns $value]\t"
                        break
                    }
                }
            }
        }
    }
}

set corner_spef $out/spef/plrx_chip_$corner.spef

# timing model of the functional mode, whose measured arcs replace most of its own
# The scan inputs are cut, because func only bounds them while the chains are idle. Their
# setup and hold come from the shift mode alone.
if {[string match model_* $step]} {
    model_constraints func
    read_spef $corner_spef
    set_false_path -from [get_ports scan_in*]
    write_timing_model -library_name plrx_chip_$corner $work/plrx_chip_${corner}_model.lib
    exit
}

# test_mode has no arc, because every mode holds it constant.

# scan pins, irq and llr_clk in the shift mode, against clk
# In func the chains are idle and the scan outputs are held low, so the scan pins' arcs
# come from the shift mode's timing. scan_en reaches the scan outputs through the gate that
# holds them low. In func irq is only bounded and llr_clk is a generated clock, so neither
# has a path to measure there. Both leave from registers on clk, as in shift.
if {[string match scan_* $step]} {
    lassign [model_constraints shift] port_clocks loads
    read_sdc $work/shift_measure.sdc
    read_spef $corner_spef
    set file [open $work/arcs_scan_$corner.tsv w]
    set outputs {irq llr_clk}
    foreach port [get_ports scan_out*] {
        lappend outputs [get_name $port]
    }
    output_arcs [lsort $outputs] $port_clocks $loads $file
    input_checks $port_clocks {scan_in* scan_en} $file
    close $file
    exit
}

# parasitics
# The kit gives one calibrated rule set, so the slow and fast corners take its extraction
# scaled to max and min RC.
set scale [dict get {slow 1.11 typical 1.0 fast 0.89} $step]
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $corner_spef

# measured arcs of the functional mode
# write_timing_model leaves the SDC's derates out of its setup and hold values and applies
# them to only part of its output arcs, and it cannot name llr_clk, so these arcs are
# measured on the same timing and replace or add to its own.
# rst_n has no hold arc. It asserts asynchronously and every mode cuts its hold, the chip's
# release being synchronized in func and held steady by the tester in shift.
lassign [model_constraints func] port_clocks loads
read_sdc $work/func_measure.sdc
read_spef $corner_spef
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set file [open $work/arcs_func_$corner.tsv w]
set outputs {}
foreach port [dict keys $port_clocks] {
    if {[get_property [get_ports $port] direction] eq "output"} {
        lappend outputs $port
    }
}
output_arcs [lsort $outputs] $port_clocks $loads $file
input_checks $port_clocks * $file
close $file
