# Clock insertion delay and skew at the slow corner, and the routed clk trunk

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set report_file $::env(CLOCK_REPORT)

# targets of the clock plan, in ns
set max_insertion 3.5
set max_skew 0.6

# a tighter skew bound, for the check's own test
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
    set max_skew $::env(CLOCK_MAX_SKEW)
}
set pad_clocks {clk adc_clk spi_sclk}
set trunk_directions {Metal4 VERTICAL Metal5 HORIZONTAL}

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

# Shapes of a net's routed wire as {kind layer box}, vias broken into their boxes.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend shapes [list via [[$box getTechLayer] getName] \
                        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                }
            } else {
                lappend shapes [list wire [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $shapes
}

if {[catch {
    foreach input [list $def_file $sdc_file] {
        if {![file isfile $input]} {
            error "no file $input"
        }
    }

    # design at the slow corner
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach macro $macro_names {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    read_def $def_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # parasitics from the routed wires, else from placement
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        # The timer sees extracted parasitics only once they are read back from a SPEF.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        set spef [file rootname $report_file].spef
        write_spef $spef
        read_spef $spef
        say "parasitics: extracted from the routed wires into $spef"
    } else {
        set_wire_rc -signal -layer Metal3
        set_wire_rc -clock -layer Metal4
        estimate_parasitics -placement
        say "parasitics: estimated from placement, since the design is not routed"
    }

    # insertion delay and skew of each pad clock
    # The latency report follows the clock network alone. A register's clock pin can also
    # see a data arrival of the clock, through the select of the FIFO's port A clock mux,
    # which the per-pin arrivals would count. The constraints' derates are removed, so
    # that the early and late columns are the same tree and their spread is its skew.
    unset_timing_derate
    say ""
    say [format "%-9s %6s %6s %9s %9s %7s  %s" clock sinks macros "min (ns)" "max (ns)" "skew" \
        "earliest and latest sinks"]
    foreach clock_name $pad_clocks {
        set clock [get_clocks -quiet $clock_name]
        if {$clock eq ""} {
            fail "the constraints define no clock $clock_name"
            continue
        }
        set sinks 0
        set macros 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $clock_name] < 0} {
                continue
            }
            incr sinks
            if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
                incr macros
            }
        }
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 4
        set text [sta::redirect_string_end]

        # Sinks behind an inverter see the rising edge as a fall, so both sections of the
        # rising edge count.
        set earliest {}
        set latest {}
        foreach section [regexp -all -inline {rise -> (?:rise|fall)\n.*?\n\s+[-0-9.]+\s+skew} $text] {
            if {![regexp {\n\s*([-0-9.]+)\s+network latency (\S+)\n\s+([-0-9.]+) network latency (\S+)\n} \
                    $section -> network_min min_pin network_max max_pin]
                || ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $section -> total_min total_max]} {
                error "cannot read the latency report of $clock_name: $section"
            }
            if {$earliest eq "" || $total_min < [lindex $earliest 0]} {
                set earliest [list $total_min $min_pin]
            }
            if {$latest eq "" || $total_max > [lindex $latest 0]} {
                set latest [list $total_max $max_pin]
            }
        }
        if {$earliest eq ""} {
            fail "$clock_name reaches no register"
            continue
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        say [format "%-9s %6d %6d %9.3f %9.3f %7.3f  %s" $clock_name $sinks $macros [lindex $earliest 0] \
            [lindex $latest 0] $skew [lindex $earliest 1]]
        say [format "%-9s %6s %6s %9s %9s %7s  %s" "" "" "" "" "" "" [lindex $latest 1]]
        if {[lindex $latest 0] > $max_insertion} {
            fail [format "%s insertion delay %.3f ns is over %.1f ns (%s)" $clock_name [lindex $latest 0] \
                $max_insertion [lindex $latest 1]]
        }
        if {$skew > $max_skew} {
            fail [format "%s skew %.3f ns is over %.2f ns" $clock_name $skew $max_skew]
        }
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
    while {1} {
        lappend trunk $net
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
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
        [expr {hypot($root_x - ([$core xMin] + [$core xMax]) / 2.0, $root_y - ([$core yMin] + [$core yMax]) / 2.0) \
            / $dbu}]]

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
            [expr {$min_width / double($dbu)}] [expr {$min_spacing / double($dbu)}] \
            [expr {2.0 * $min_width / $dbu}] [expr {2.0 * $min_spacing / $dbu}]]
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
                [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
            if {[$layer_rule getWidth] < $width} {
                fail "rule [$rule getName] of [$net getName] is narrower than twice the minimum width on $layer_name"
            }
            if {[$layer_rule getSpacing] < $spacing} {
                fail "rule [$rule getName] of [$net getName] spaces less than twice the minimum spacing on $layer_name"
            }
        }
    }

    # routed trunk wires
    set trunk_wires {}
    set pin_boxes {}
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            fail "trunk net [$net getName] has no routed wires"
            continue
        }
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "wire"} {
                lappend trunk_wires [list [$net getName] {*}[lrange $shape 1 2]]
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
    foreach wire $trunk_wires {
        lassign $wire net_name layer_name box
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
        set at [format "%.2f, %.2f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        if {![dict exists $needs $layer_name]} {
            if {!$at_pin} {
                fail "trunk wire of $net_name on $layer_name at $at lies away from its pins"
            }
            continue
        }
        set width [expr {min($dx, $dy)}]
        set narrow [expr {$width < [lindex [dict get $needs $layer_name] 0]}]
        set against [expr {$dx != $dy && ($dy > $dx) != ([dict get $trunk_directions $layer_name] eq "VERTICAL")}]
        if {$at_pin && ($narrow || $against)} {
            incr access_pieces
            continue
        }
        if {![dict exists $widths $layer_name] || $width < [dict get $widths $layer_name]} {
            dict set widths $layer_name $width
        }
        if {$narrow} {
            fail [format "trunk wire of %s on %s at %s is %.3f um wide" $net_name $layer_name $at \
                [expr {$width / double($dbu)}]]
        }
        if {$against} {
            fail "trunk wire of $net_name on $layer_name at $at runs against the layer's direction"
        }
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
        set text [format "%s: %.1f um of trunk" $layer_name [expr {[dict get $lengths $layer_name] / double($dbu)}]]
        if {![dict exists $needs $layer_name]} {
            append text ", at its pins"
        }
        if {[dict exists $widths $layer_name]} {
            append text [format ", narrowest wire away from the pins %.3f um" \
                [expr {[dict get $widths $layer_name] / double($dbu)}]]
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

    # measured spacing from each trunk wire on Metal4 and Metal5
    foreach wire $trunk_wires {
        lassign $wire net_name layer_name box
        if {![dict exists $needs $layer_name]} {
            continue
        }
        set needed [lindex [dict get $needs $layer_name] 1]
        set nearest {}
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
        }
        if {$nearest eq ""} {
            continue
        }
        lassign $nearest gap other other_box
        if {![info exists closest($layer_name)] || $gap < [lindex $closest($layer_name) 0]} {
            set closest($layer_name) $nearest
        }
        if {$crowded} {
            set text [format "trunk wire of %s on %s at %.2f, %.2f lies %.3f um from %s at %.2f, %.2f, under %.3f um" \
                $net_name $layer_name [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
                [expr {$gap / double($dbu)}] $other [expr {[lindex $other_box 0] / double($dbu)}] \
                [expr {[lindex $other_box 1] / double($dbu)}] [expr {$needed / double($dbu)}]]
            if {$crowded > 1} {
                append text ", and [expr {$crowded - 1}] more shapes lie that near"
            }
            fail $text
        }
    }
    foreach layer_name [dict keys $needs] {
        if {[info exists closest($layer_name)]} {
            lassign $closest($layer_name) gap other
            say [format "%s: nearest other shape %.3f um from the trunk (%s)" $layer_name [expr {$gap / double($dbu)}] $other]
        }
    }
} message]} {
    fail "cannot run: $message"
}

foreach failure $failures {
    say "FAIL: $failure"
}
say "clock check: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
