# Clock insertion delay and skew in each mode at the slow corner, and the routed clk trunk

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set script_file [file normalize [info script]]
set def_file $::env(CLOCK_DEF)

# targets of the clock plan, in ns
set max_insertion 3.5
set max_skew 0.6

# a tighter skew bound, for the check's own test
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
    set max_skew $::env(CLOCK_MAX_SKEW)
}
set trunk_directions {Metal4 VERTICAL Metal5 HORIZONTAL}

# The FIFO's port A clock mux is switched by a register, so the timer also sees the clock
# reach the port A registers as data through the select. A mode whose constraints leave the
# select free is measured once with each value.
set register_selects {u_core/u_cap_fifo/u_port_a_clock/u_cell/S}

set lines {}
set failures {}

proc say {text} {
    lappend ::lines $text
}

proc fail {text} {
    lappend ::failures $text
}

proc distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc read_design {} {
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $::kit/sg13g2_io/lef/sg13g2_io.lef
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach macro $::macro_names {
        read_lef $::kit/sg13g2_sram/lef/$macro.lef
        read_liberty $::kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    read_def $::def_file
}

# Shapes of a net's routed wire as {kind layer box piece}. A via is broken into its boxes,
# which share one piece number.
proc wire_shapes {wire} {
    set shapes {}
    set piece 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr piece
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend shapes [list via [[$box getTechLayer] getName] \
                        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $piece]
                }
            } else {
                lappend shapes [list wire [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $piece]
            }
        }
    }
    return $shapes
}

# Pieces of one net in the order met from its driver's pin, each as {piece parent}. Pieces
# join where boxes on one layer touch.
proc order_from_driver {shapes driver_box} {
    set boxes [dict create]
    foreach shape $shapes {
        lassign $shape kind layer_name box piece
        dict lappend boxes $piece [list $layer_name $box]
    }
    set order {}
    set seen [dict create]
    foreach piece [dict keys $boxes] {
        foreach entry [dict get $boxes $piece] {
            if {![dict exists $seen $piece] && [distance [lindex $entry 1] $driver_box] == 0} {
                lappend order [list $piece ""]
                dict set seen $piece 1
            }
        }
    }
    for {set index 0} {$index < [llength $order]} {incr index} {
        set current [lindex $order $index 0]
        foreach piece [dict keys $boxes] {
            if {[dict exists $seen $piece]} {
                continue
            }
            set joined 0
            foreach near [dict get $boxes $current] {
                foreach far [dict get $boxes $piece] {
                    if {[lindex $near 0] eq [lindex $far 0] && [distance [lindex $near 1] [lindex $far 1]] == 0} {
                        set joined 1
                    }
                }
            }
            if {$joined} {
                lappend order [list $piece $current]
                dict set seen $piece 1
            }
        }
    }
    return $order
}

# The edge at a sink's clock pin that launches its data, with 1 for a latch: the fall at a
# lockup latch's GATE_N, which opens it, and the rise at a flop or macro clock pin.
proc launch_edge {pin} {
    foreach edge [get_timing_edges -from $pin] {
        foreach arc [$edge timing_arcs] {
            set role [$arc role]
            if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
                return [list [expr {[$arc from_edge] eq "^" ? "rise" : "fall"}] [expr {$role eq "Latch En to Q"}]]
            }
        }
    }
    return {}
}

# Late arrival of one edge at a pin, counted from the clock edge that brings it, so that a
# falling pin edge behind no inversion counts from the clock's fall.
proc edge_latency {pin clock pin_edge} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set edge_times [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    if {[llength $edge_times] != 2} {
        error "no waveform for clock [get_name $clock]"
    }
    set latency ""
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name source \
                rise_min rise_max fall_min fall_max]} {
            error "cannot read the arrival at [get_full_name $pin]: $line"
        }
        set value [expr {$pin_edge eq "rise" ? $rise_max : $fall_max}]
        if {$name ne [get_name $clock] || $value eq "---"} {
            continue
        }
        set value [expr {$value - [lindex $edge_times [expr {$source eq "v"}]]}]
        if {$latency eq "" || $value > $latency} {
            set latency $value
        }
    }
    return $latency
}

# Latency of every clock at its sinks, written as Tcl lists to the channel. Each sink is read
# at the edge that launches its data.
proc measure_trees {setting channel} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [$clock sources]
        set forwarded [expr {[llength $sources] > 0}]
        foreach source $sources {
            if {![get_property $source is_port] || [get_property $source direction] ne "output"} {
                set forwarded 0
            }
        }
        if {$forwarded} {
            puts $channel [list forwarded $setting $name [lmap source $sources {get_full_name $source}]]
            continue
        }
        set sinks 0
        set macros 0
        set latches 0
        set earliest {}
        set latest {}
        set blind {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $name] < 0} {
                continue
            }
            set pin_name [get_full_name $pin]
            lassign [launch_edge $pin] edge latch
            if {$edge eq ""} {
                error "$pin_name launches nothing on any clock edge"
            }
            set latency [edge_latency $pin $clock $edge]
            if {$latency eq ""} {
                lappend blind $pin_name
                continue
            }
            incr sinks
            if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
                incr macros
            }
            if {$latch} {
                incr latches
                set closing [edge_latency $pin $clock [expr {$edge eq "fall" ? "rise" : "fall"}]]
                puts $channel [list latch $setting $name $pin_name $edge $latency $closing]
            }
            if {$earliest eq "" || $latency < [lindex $earliest 0]} {
                set earliest [list $latency $pin_name $edge]
            }
            if {$latest eq "" || $latency > [lindex $latest 0]} {
                set latest [list $latency $pin_name $edge]
            }
        }
        if {$blind ne ""} {
            puts $channel [list blind $setting $name [llength $blind] [lindex $blind 0]]
        }
        if {$earliest eq ""} {
            puts $channel [list empty $setting $name]
            continue
        }
        puts $channel [list tree $setting $name $sinks $macros $latches {*}$earliest {*}$latest]
    }
}

# Drivers of clock nets that the parasitics leave out, wholly or in part, and the ports
# among them whose nets have no wire. A port's net reaches only its pad's pin, so the
# extraction has nothing to write for it. The annotation report also lists drivers of
# other nets, and those of unconnected outputs, which pass.
proc unannotated_clock_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set counted 0
    set listed 0
    set sections 0
    set drivers {}
    set unwired {}
    set block [ord::get_db_block]
    foreach line [split [string trimright $text] \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr counted $count
            incr sections
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            incr listed
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "the annotation report names $name, which is no pin"
            }
            if {[get_property $pin clocks] eq ""} {
                continue
            }
            set port [$block findBTerm $name]
            if {[get_property $pin is_port] && $port ne "NULL" && [$port getNet] ne "NULL"
                    && [[$port getNet] getWire] eq "NULL"} {
                lappend unwired $name
            } else {
                lappend drivers $name
            }
        } elseif {![regexp {^  \S+$} $line]} {
            error "cannot read the annotation report: $line"
        }
    }
    if {$sections != 2 || $counted != $listed} {
        error "the annotation report lists $listed drivers in $sections sections, and counts $counted"
    }
    return [list $drivers $unwired]
}

# one mode's trees, in a session of its own
if {[info exists ::env(CLOCK_MODE_SDC)]} {
    set channel [open $::env(CLOCK_MODE_RESULT) w]
    if {[catch {
        read_design
        read_sdc $::env(CLOCK_MODE_SDC)
        set_propagated_clock [all_clocks]
        if {[catch {read_spef $::env(CLOCK_SPEF)}]} {
            error "cannot read the parasitics in $::env(CLOCK_SPEF)"
        }
        lassign [unannotated_clock_drivers] bare unwired
        if {$bare ne ""} {
            error "[llength $bare] clock nets lack parasitics wholly or in part in $::env(CLOCK_SPEF),\
                first the one driven by [lindex $bare 0]"
        }
        puts $channel [list unwired "" $unwired]
        unset_timing_derate

        set free {}
        foreach select $::register_selects {
            set pin [get_pins -quiet $select]
            if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "X"} {
                lappend free $pin
            }
        }
        if {$free eq ""} {
            measure_trees "" $channel
        }
        foreach value [expr {$free eq "" ? {} : {0 1}}] {
            foreach pin $free {
                set_case_analysis $value $pin
            }
            measure_trees "[join [lmap pin $free {get_full_name $pin}] {, }] at $value" $channel
        }
        puts $channel done
    } message]} {
        puts $channel [list error $message]
    }
    close $channel
    exit
}

# the first error line of a session's log, for the message of a failure
proc first_error {log} {
    if {[catch {open $log} channel]} {
        return ""
    }
    set found ""
    foreach line [split [read $channel] \n] {
        if {[string match {\[ERROR *} $line]} {
            set found " ($line)"
            break
        }
    }
    close $channel
    return $found
}

proc sink_name {pin edge} {
    return [expr {$edge eq "fall" ? "$pin at its fall" : $pin}]
}

set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]

if {[catch {
    set sdc_files $::env(CLOCK_SDC)
    foreach input [list $def_file {*}$sdc_files] {
        if {![file isfile $input]} {
            error "no file $input"
        }
    }
    if {$sdc_files eq ""} {
        error "no constraints named in CLOCK_SDC"
    }

    # the sign-off's parasitics of the layout, read in each mode's session
    if {![info exists ::env(CLOCK_SPEF)] || $::env(CLOCK_SPEF) eq ""} {
        error "no parasitics named in CLOCK_SPEF"
    }
    set spef $::env(CLOCK_SPEF)
    if {![file isfile $spef]} {
        error "no file $spef"
    }
    if {![file readable $spef]} {
        error "cannot read $spef"
    }
    set channel [open $spef]
    set spef_head [read $channel 2000]
    close $channel
    if {![string match {\*SPEF *} $spef_head]} {
        error "$spef is no SPEF file"
    }
    set units [regexp -all -inline -line {^\*[CR]_UNIT .*$} $spef_head]
    say "parasitics: $spef ([join [lmap unit $units {string range $unit 1 end}] {, }])"

    read_design
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # insertion delay and skew
    # Each mode's constraints are read in a session of their own, since the timer cannot drop
    # a file's constraints once read. The derates are removed, so that the spread is the
    # trees' own. A latch is read at its opening edge, the fall at GATE_N, and its closing
    # edge is listed beside it. A session stops when the parasitics miss any part of a clock
    # net, since the trees would then be timed without those wires.
    set worst_insertion [dict create]
    set worst_skew [dict create]
    set unwired_ports {}
    foreach sdc $sdc_files {
        set mode [file rootname [file tail $sdc]]
        set result [file rootname $report_file]-$mode.tcl
        set log [file rootname $report_file]-$mode.log
        file delete $result
        set ::env(CLOCK_MODE_SDC) $sdc
        set ::env(CLOCK_MODE_RESULT) $result
        if {[catch {exec [info nameofexecutable] -no_init -threads [thread_count] -exit $script_file >$log 2>@1} message]} {
            fail "cannot measure the trees of $mode: $message (see $log)"
            continue
        }
        set channel [open $result]
        set entries [split [string trim [read $channel]] \n]
        close $channel

        set latch_lines {}
        set finished 0
        set header ""
        foreach entry $entries {
            set kind [lindex $entry 0]
            set setting [lindex $entry 1]
            set where [expr {$setting eq "" ? $mode : "$mode with $setting"}]
            if {$kind in {tree forwarded empty} && $header ne $where} {
                set header $where
                say ""
                say "mode $where ($sdc)"
                say [format "%-9s %6s %6s %7s %9s %9s %7s  %s" clock sinks macros latches "min (ns)" "max (ns)" "skew" \
                    "earliest and latest sinks"]
            }
            switch -- $kind {
                tree {
                    lassign $entry - - clock_name sinks macros latches early early_pin early_edge late late_pin late_edge
                    set skew [expr {$late - $early}]
                    say [format "%-9s %6d %6d %7d %9.3f %9.3f %7.3f  %s" $clock_name $sinks $macros $latches $early $late \
                        $skew [sink_name $early_pin $early_edge]]
                    say [format "%-59s  %s" "" [sink_name $late_pin $late_edge]]
                    if {![dict exists $worst_insertion $clock_name] || $late > [lindex [dict get $worst_insertion $clock_name] 0]} {
                        dict set worst_insertion $clock_name [list $late $where]
                    }
                    if {![dict exists $worst_skew $clock_name] || $skew > [lindex [dict get $worst_skew $clock_name] 0]} {
                        dict set worst_skew $clock_name [list $skew $where]
                    }
                    if {$late > $max_insertion} {
                        fail [format "%s insertion delay %.3f ns is over %.1f ns in %s (%s)" $clock_name $late \
                            $max_insertion $where [sink_name $late_pin $late_edge]]
                    }
                    if {$skew > $max_skew} {
                        fail [format "%s skew %.3f ns is over %.2f ns in %s, from %s to %s" $clock_name $skew $max_skew \
                            $where [sink_name $early_pin $early_edge] [sink_name $late_pin $late_edge]]
                    }
                }
                latch {
                    lassign $entry - - clock_name pin edge opening closing
                    lappend latch_lines [format "latch %s on %s in %s opens at %.3f ns (%s) and closes at %.3f ns" \
                        $pin $clock_name $where $opening $edge $closing]
                }
                forwarded {
                    say [format "%-9s forwarded to %s, no sinks" [lindex $entry 2] [join [lindex $entry 3] {, }]]
                }
                empty {
                    say [format "%-9s no sinks" [lindex $entry 2]]
                    fail "[lindex $entry 2] reaches no register in $where"
                }
                blind {
                    lassign $entry - - clock_name count first
                    fail "$count clock pins of $clock_name see no arrival of their launching edge in $where ($first)"
                }
                error {
                    fail "cannot measure the trees of $mode: [lindex $entry 1][first_error $log]"
                }
                unwired {
                    set unwired_ports [lsort -unique [concat $unwired_ports [lindex $entry 2]]]
                }
                done {
                    set finished 1
                }
                default {
                    fail "cannot read the result of $mode: $entry"
                }
            }
        }
        foreach text $latch_lines {
            say $text
        }
        if {!$finished} {
            fail "the measurement of $mode did not finish (see $log)"
        }
    }
    unset -nocomplain ::env(CLOCK_MODE_SDC) ::env(CLOCK_MODE_RESULT)
    if {$unwired_ports ne ""} {
        say ""
        say "clock ports whose nets have no wire, timed without parasitics: [join $unwired_ports {, }]"
    }

    # worst of each clock over the modes, and of the chip
    say ""
    say "worst of each clock over the modes"
    say [format "%-9s %9s %9s  %s" clock "insertion" "skew" "modes"]
    set chip_insertion {}
    set chip_skew {}
    dict for {clock_name worst} $worst_insertion {
        lassign $worst late late_where
        lassign [dict get $worst_skew $clock_name] skew skew_where
        say [format "%-9s %9.3f %9.3f  insertion in %s, skew in %s" $clock_name $late $skew $late_where $skew_where]
        if {$chip_insertion eq "" || $late > [lindex $chip_insertion 0]} {
            set chip_insertion [list $late $clock_name $late_where]
        }
        if {$chip_skew eq "" || $skew > [lindex $chip_skew 0]} {
            set chip_skew [list $skew $clock_name $skew_where]
        }
    }
    if {$chip_insertion eq ""} {
        fail "no clock tree was measured"
    } else {
        say [format "worst insertion delay: %.3f ns, %s in %s (limit %.1f ns)" {*}$chip_insertion $max_insertion]
        say [format "worst skew: %.3f ns, %s in %s (limit %.2f ns)" {*}$chip_skew $max_skew]
    }
    say [format "limits: insertion %.1f ns, skew %.2f ns, from the pad at the slow corner without derates" \
        $max_insertion $max_skew]

    # trunk nets: from the clk pad through single-load buffers, up to the first buffer whose
    # output fans out, which is the root of the trees
    set pad [$block findInst u_pad_clk]
    if {$pad eq "NULL"} {
        error "no clk pad u_pad_clk"
    }
    set net [[$pad findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "u_pad_clk/p2c drives no net"
    }
    set trunk {}
    set drivers [dict create]
    set driver [$pad findITerm p2c]
    while {1} {
        lappend trunk $net
        dict set drivers [$net getName] $driver
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "trunk net [$net getName] drives [llength $loads] pins, not one buffer"
        }
        set root [lindex $loads 0]
        set output NULL
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
                set driver $iterm
            }
        }
        if {![string match sg13g2_buf* [[$root getMaster] getName]] || $output eq "NULL"} {
            error "trunk net [$net getName] ends at [$root getName], which is no buffer"
        }
        set fanout 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        if {$fanout != 1 || [lsearch -exact $trunk $output] >= 0} {
            break
        }
        set net $output
    }

    say ""
    say "trunk: [join [lmap net $trunk {$net getName}] {, }] to [$root getName]"
    set core [$block getCoreArea]
    lassign [$root getLocation] root_x root_y
    say [format "trunk end: %s at %.2f, %.2f, %.1f um from the core center" [$root getName] \
        [microns $root_x] [microns $root_y] \
        [microns [expr {hypot($root_x - ([$core xMin] + [$core xMax]) / 2.0, $root_y - ([$core yMin] + [$core yMax]) / 2.0)}]]]

    # width and spacing: twice the technology LEF's minimum on the trunk layers
    set needs {}
    foreach {layer_name direction} $trunk_directions {
        set layer [$tech findLayer $layer_name]
        if {[$layer getDirection] ne $direction} {
            error "$layer_name runs [$layer getDirection] in the technology LEF"
        }
        set min_width [$layer getMinWidth]
        set min_spacing [$layer getSpacing]
        if {$min_width <= 0 || $min_spacing <= 0} {
            error "no minimum width or spacing for $layer_name in the technology LEF"
        }
        dict set needs $layer_name [list [expr {2 * $min_width}] [expr {2 * $min_spacing}]]
        say [format "%s: minimum width %.3f and spacing %.3f, so the trunk needs %.3f and %.3f" $layer_name \
            [microns $min_width] [microns $min_spacing] [microns [expr {2 * $min_width}]] \
            [microns [expr {2 * $min_spacing}]]]
    }
    foreach net $trunk {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            fail "trunk net [$net getName] has no non-default rule"
            continue
        }
        foreach layer_name [dict keys $needs] {
            set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
            if {$layer_rule eq "NULL"} {
                fail "rule [$rule getName] of [$net getName] has no $layer_name entry"
                continue
            }
            lassign [dict get $needs $layer_name] width spacing
            say [format "%s rule %s on %s: width %.3f, spacing %.3f" [$net getName] [$rule getName] $layer_name \
                [microns [$layer_rule getWidth]] [microns [$layer_rule getSpacing]]]
            if {[$layer_rule getWidth] < $width} {
                fail "rule [$rule getName] of [$net getName] is narrower than twice the minimum width on $layer_name"
            }
            if {[$layer_rule getSpacing] < $spacing} {
                fail "rule [$rule getName] of [$net getName] spaces less than twice the minimum spacing on $layer_name"
            }
        }
    }

    # routed trunk wires, net by net from the pad and each in the order met from its driver
    set trunk_wires {}
    set pin_boxes {}
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            fail "trunk net [$net getName] has no routed wires"
            continue
        }
        set shapes [wire_shapes [$net getWire]]
        set box [[dict get $drivers [$net getName]] getBBox]
        set order [order_from_driver $shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        set reached [lmap entry $order {lindex $entry 0}]
        foreach entry $order {
            lassign $entry piece parent
            foreach shape $shapes {
                if {[lindex $shape 0] eq "wire" && [lindex $shape 3] == $piece} {
                    set from_boxes {}
                    foreach other $shapes {
                        if {[lindex $other 3] == $parent} {
                            lappend from_boxes [lindex $other 2]
                        }
                    }
                    lappend trunk_wires [list [$net getName] {*}[lrange $shape 1 2] $from_boxes]
                }
            }
        }
        foreach shape $shapes {
            if {[lindex $shape 0] eq "wire" && [lsearch -exact $reached [lindex $shape 3]] < 0} {
                lassign [lindex $shape 2] x0 y0
                fail [format "trunk wire of %s on %s at %.2f, %.2f is not joined to its driver" [$net getName] \
                    [lindex $shape 1] [microns $x0] [microns $y0]]
                lappend trunk_wires [list [$net getName] {*}[lrange $shape 1 2] {}]
            }
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Pin access: within a few tracks of its own pins the router may taper the trunk to the
    # default width, jump a short way against the layer's direction and drop to the pad's
    # Metal3 pin and the buffers' Metal1 pins. A wire that lies wholly within 2 um of a pin
    # counts as such.
    set access [expr {round(2.0 * $dbu)}]
    set lengths {}
    set widths {}
    set access_pieces 0
    set region {}
    set segments {}
    foreach wire $trunk_wires {
        lassign $wire net_name layer_name box from_boxes
        lassign $box x0 y0 x1 y1
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set at_pin 0
        foreach pin $pin_boxes {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 - $access && $y0 >= $py0 - $access && $x1 <= $px1 + $access && $y1 <= $py1 + $access} {
                set at_pin 1
            }
        }
        dict incr lengths $layer_name [expr {max($dx, $dy)}]
        set at [format "%.2f, %.2f" [microns $x0] [microns $y0]]
        set note ""
        if {![dict exists $needs $layer_name]} {
            if {!$at_pin} {
                fail "trunk wire of $net_name on $layer_name at $at lies away from its pins"
                set note "away from the pins"
            } else {
                set note "pin access"
            }
            lappend segments [list $wire $note]
            continue
        }
        set width [expr {min($dx, $dy)}]
        set narrow [expr {$width < [lindex [dict get $needs $layer_name] 0]}]
        set against [expr {$dx != $dy && ($dy > $dx) != ([dict get $trunk_directions $layer_name] eq "VERTICAL")}]
        if {$at_pin && ($narrow || $against)} {
            incr access_pieces
            lappend segments [list $wire "pin access"]
            continue
        }
        if {![dict exists $widths $layer_name] || $width < [dict get $widths $layer_name]} {
            dict set widths $layer_name $width
        }
        if {$narrow} {
            fail [format "trunk wire of %s on %s at %s is %.3f um wide" $net_name $layer_name $at [microns $width]]
            set note "narrow"
        }
        if {$against} {
            fail "trunk wire of $net_name on $layer_name at $at runs against the layer's direction"
            set note "against the layer"
        }
        lappend segments [list $wire $note]
        if {$region eq ""} {
            set region $box
        } else {
            set region [list [expr {min([lindex $region 0], $x0)}] [expr {min([lindex $region 1], $y0)}] \
                [expr {max([lindex $region 2], $x1)}] [expr {max([lindex $region 3], $y1)}]]
        }
    }
    if {$trunk_wires eq ""} {
        fail "the trunk has no routed wires"
    }
    foreach layer_name [dict keys $lengths] {
        set text [format "%s: %.1f um of trunk" $layer_name [microns [dict get $lengths $layer_name]]]
        if {![dict exists $needs $layer_name]} {
            append text ", at its pins"
        }
        if {[dict exists $widths $layer_name]} {
            append text [format ", narrowest wire away from the pins %.3f um" [microns [dict get $widths $layer_name]]]
        }
        say $text
    }
    say "pieces at the trunk's pins that are narrow or run against the layer: $access_pieces"
    if {![dict exists $widths Metal4]} {
        fail "the trunk has no wire on Metal4 away from its pins"
    }

    # Neighbors on the trunk layers: wires and vias of every other net near the trunk. A
    # signal net is looked at when its pins lie within 100 um of the trunk, since a detour
    # further out than that would not come back to pass the trunk.
    set neighbors {}
    if {$region ne ""} {
        set reach [expr {round(100.0 * $dbu)}]
        lassign $region rx0 ry0 rx1 ry1
        foreach net [$block getNets] {
            if {[lsearch -exact $trunk $net] >= 0} {
                continue
            }
            if {[$net isSpecial]} {
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        if {[$sbox isVia]} {
                            lassign [$sbox getViaXY] x y
                            set via [$sbox getTechVia]
                            if {$via eq "NULL"} {
                                set via [$sbox getBlockVia]
                            }
                            foreach box [$via getBoxes] {
                                set layer_name [[$box getTechLayer] getName]
                                if {[dict exists $needs $layer_name]} {
                                    lappend neighbors [list [$net getName] $layer_name \
                                        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                                }
                            }
                        } elseif {[dict exists $needs [[$sbox getTechLayer] getName]]} {
                            lappend neighbors [list [$net getName] [[$sbox getTechLayer] getName] \
                                [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                        }
                    }
                }
                continue
            }
            if {[$net getWire] eq "NULL"} {
                continue
            }
            set terms [$net getTermBBox]
            if {[$terms xMin] > $rx1 + $reach || [$terms xMax] < $rx0 - $reach
                || [$terms yMin] > $ry1 + $reach || [$terms yMax] < $ry0 - $reach} {
                continue
            }
            foreach shape [wire_shapes [$net getWire]] {
                if {[dict exists $needs [lindex $shape 1]]} {
                    lappend neighbors [list [$net getName] {*}[lrange $shape 1 2]]
                }
            }
        }
    }

    # Measured spacing from each trunk wire on Metal4 and Metal5: the nearest shape of another
    # net in any direction, and on each side the nearest one that runs alongside.
    set rows {}
    foreach segment $segments {
        lassign $segment wire note
        lassign $wire net_name layer_name box from_boxes
        lassign $box x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set low ""
        set high ""
        set nearest {}
        if {[dict exists $needs $layer_name] && $note ne "pin access"} {
            set needed [lindex [dict get $needs $layer_name] 1]
            set crowded 0
            foreach neighbor $neighbors {
                lassign $neighbor other other_layer other_box
                if {$other_layer ne $layer_name} {
                    continue
                }
                set gap [distance $box $other_box]
                if {$gap < $needed} {
                    incr crowded
                }
                if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap $other $other_box]
                }
                lassign $other_box ox0 oy0 ox1 oy1
                if {$vertical ? ($oy1 <= $y0 || $oy0 >= $y1) : ($ox1 <= $x0 || $ox0 >= $x1)} {
                    continue
                }
                set below [expr {$vertical ? $x0 - $ox1 : $y0 - $oy1}]
                set above [expr {$vertical ? $ox0 - $x1 : $oy0 - $y1}]
                if {$below >= 0 && ($low eq "" || $below < $low)} {
                    set low $below
                }
                if {$above >= 0 && ($high eq "" || $above < $high)} {
                    set high $above
                }
                if {$below < 0 && $above < 0} {
                    set low 0
                    set high 0
                }
            }
            if {$nearest ne ""} {
                lassign $nearest gap other other_box
                if {![info exists closest($layer_name)] || $gap < [lindex $closest($layer_name) 0]} {
                    set closest($layer_name) $nearest
                }
                if {$crowded} {
                    set text [format "trunk wire of %s on %s at %.2f, %.2f lies %.3f um from %s at %.2f, %.2f, under %.3f um" \
                        $net_name $layer_name [microns $x0] [microns $y0] [microns $gap] $other \
                        [microns [lindex $other_box 0]] [microns [lindex $other_box 1]] [microns $needed]]
                    if {$crowded > 1} {
                        append text ", and [expr {$crowded - 1}] more shapes lie that near"
                    }
                    fail $text
                }
                if {$note eq ""} {
                    set note [format "nearest %s at %.3f" $other [microns $gap]]
                }
            } elseif {$note eq ""} {
                set note "no other net near"
            }
        }

        # centre line, from the end that meets the piece before it
        if {$vertical} {
            set ends [list [list [expr {($x0 + $x1) / 2.0}] $y0] [list [expr {($x0 + $x1) / 2.0}] $y1]]
        } else {
            set ends [list [list $x0 [expr {($y0 + $y1) / 2.0}]] [list $x1 [expr {($y0 + $y1) / 2.0}]]]
        }
        if {$from_boxes ne ""} {
            set gaps [lmap end $ends {
                lassign $end x y
                tcl::mathfunc::min {*}[lmap from $from_boxes {distance [list $x $y $x $y] $from}]
            }]
            if {[lindex $gaps 1] < [lindex $gaps 0]} {
                set ends [lreverse $ends]
            }
        }
        lassign $ends start end
        set sides {}
        foreach side [list $low $high] {
            if {$side eq ""} {
                lappend sides -
            } else {
                lappend sides [format %.3f [microns $side]]
            }
        }
        lappend rows [format "%-24s %-7s %-10s %8.2f %8.2f %8.2f %8.2f %8.2f %6.3f %7s %7s  %s" $net_name $layer_name \
            [expr {$vertical ? "vertical" : "horizontal"}] [microns [lindex $start 0]] [microns [lindex $start 1]] \
            [microns [lindex $end 0]] [microns [lindex $end 1]] \
            [microns [expr {max($x1 - $x0, $y1 - $y0)}]] [microns [expr {min($x1 - $x0, $y1 - $y0)}]] {*}$sides $note]
    }
    foreach layer_name [dict keys $needs] {
        if {[info exists closest($layer_name)]} {
            lassign $closest($layer_name) gap other
            say [format "%s: nearest other shape %.3f um from the trunk (%s)" $layer_name [microns $gap] $other]
        }
    }
    say ""
    say "trunk wires from the clk pad, in um: drawn centre line, length and width, and the gap to the nearest shape"
    say "of another net alongside on the west or south side (low) and on the east or north side (high)"
    say [format "%-24s %-7s %-10s %17s %17s %8s %6s %7s %7s  %s" net layer run from to length width low high note]
    foreach row $rows {
        say $row
    }
} message]} {
    fail "cannot run: $message"
}

# Spare flops join a clock only in a metal-only ECO, at a leaf buffer of clk with fewer sinks
# than the fanout limit, so every unused spare flop needs such a leaf within reach. A spare flop
# that an ECO has wired in is timed with the trees above and not counted here.
set spare_reach [expr {[info exists ::env(CLOCK_SPARE_REACH)] ? $::env(CLOCK_SPARE_REACH) : 250.0}]
set planned_spares [expr {[info exists ::env(CLOCK_SPARES)] ? $::env(CLOCK_SPARES) : 0}]
set max_sinks 8
# the clock that a leaf buffer carries: clk behind the trunk buffer, else the first cell
# above it that is no buffer, or the pad
proc leaf_root {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[$inst getName] eq "clock_trunk"} {
            return clk
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return [$inst getName]
        }
        set inst [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    return [$inst getName]
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# what takes a spare cell into the logic, or nothing while its inputs sit on tie nets and its
# outputs drive nothing
proc spare_use {inst} {
    set notes {}
    set driving 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend notes "$pin open"
            } elseif {![tie_net $net]} {
                lappend notes "$pin on [$net getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                lappend notes "$pin drives [$net getName]"
                set driving 1
            }
        }
    }
    if {$notes ne "" && !$driving} {
        lappend notes "drives nothing"
    }
    return [join $notes ", "]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks 0
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr sinks
            if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
                set clocked 1
            }
        }
        if {$clocked && $sinks < $max_sinks} {
            lappend leaves [list $inst $sinks]
        }
    }
    set spares 0
    set used 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[0-9]+_} [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
            continue
        }
        set use [spare_use $inst]
        if {$use ne ""} {
            incr used
            say "spare flop [$inst getName] is used: $use"
            continue
        }
        incr spares
        set best ""
        foreach leaf $leaves {
            lassign $leaf buffer sinks
            set gap [microns [distance [box_of $inst] [box_of $buffer]]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap [$buffer getName] $sinks]
            }
        }
        if {$best eq "" || [lindex $best 0] > $spare_reach} {
            fail [format "%s has no clock leaf with fewer than %d sinks within %.1f um" [$inst getName] \
                $max_sinks $spare_reach]
            continue
        }
        lassign $best gap buffer sinks
        set farthest [expr {max($farthest, $gap)}]
        say [format "spare %s: leaf %s with %d sinks at %.1f um, behind %s" [$inst getName] $buffer $sinks $gap \
            [leaf_root [$block findInst $buffer]]]
    }
    say [format "spares: %d unused spare flops, %d used, %d clock leaves with room, farthest nearest leaf %.1f um\
        (reach %.1f um)" $spares $used [llength $leaves] $farthest $spare_reach]
    if {$spares != $planned_spares} {
        fail "$spares unused spare flops found, not the $planned_spares planned"
    }
} message]} {
    fail "cannot check the spare flops: $message"
}

foreach failure $failures {
    say "FAIL: $failure"
}
say "clock check: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
