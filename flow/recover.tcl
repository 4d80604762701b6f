# area recovery: buffers that repair no longer needs, and cells larger than their paths need

# A net is left alone when it carries a clock to any register or memory, or is marked so.
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} {
            return 1
        }
    }
    return 0
}

proc input_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# half perimeter in um of the box around the pins of the given nets
proc net_span {args} {
    set boxes {}
    foreach net $args {
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}

proc pin_slack {pin min_max} {
    set slack [get_property [get_pins $pin] slack_$min_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

# Timing buffers of the placer and of setup repair on paths with setup slack above the
# bound, whose removal keeps hold above its bound and the driver within the fanout limit.
# A buffer on a clock net, at a port, dont-touch or behind another one taken is kept.
proc unneeded_buffers {setup_slack hold_slack max_fanout max_span} {
    set taken {}
    set taken_nets {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [clock_net $input] || [clock_net $output]
                || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
            continue
        }
        if {[lsearch -exact $taken_nets [$input getName]] >= 0 || [lsearch -exact $taken_nets [$output getName]] >= 0} {
            continue
        }
        if {[input_loads $input] - 1 + [input_loads $output] > $max_fanout
                || [net_span $input $output] > $max_span} {
            continue
        }
        if {[pin_slack $name/X max] < $setup_slack || [pin_slack $name/X min] < $hold_slack} {
            continue
        }
        lappend taken $name
        lappend taken_nets [$input getName] [$output getName]
    }
    return $taken
}

# Removes exactly the named buffers. An empty or unmatched list would strip every buffer,
# the clock tree too, so it is refused, and the clock buffers are counted before and after.
proc remove_named_buffers {names file} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
    if {[llength $names] == 0} {
        puts "recovery: no buffer to remove"
        return 0
    }
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "recovery: buffer $name not found"
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [clock_net [[$inst findITerm A] getNet]] || [clock_net [[$inst findITerm X] getNet]]} {
            error "recovery: $name is not a data buffer"
        }
    }
    set clock_buffers [llength [clock_buffers]]
    remove_buffers {*}$names
    foreach name $names {
        if {[$::block findInst $name] ne "NULL"} {
            error "recovery: buffer $name is still there"
        }
    }
    if {[llength [clock_buffers]] != $clock_buffers} {
        error "recovery: the clock buffers went from $clock_buffers to [llength [clock_buffers]]"
    }
    puts "recovery: [llength $names] buffers removed, $clock_buffers clock buffers kept"
    return [llength $names]
}

proc clock_buffers {} {
    set buffers {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [clock_net $net]} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}

# Cells above drive 1 on paths with setup slack above the bound take their drive-1 size,
# registers and spares aside.
proc downsize_cells {setup_slack max_loads file} {
    set db [ord::get_db]
    set changed {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size] || $size <= 1
                || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]
                || [regexp {dfrbp|dllr|slgcp|lgcp|sdfrbp} $base]} {
            continue
        }
        set smaller [$db findMaster ${base}_1]
        if {$smaller eq "NULL"} {
            continue
        }
        set worst 1e30
        set kept 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[clock_net $net]} {
                set kept 1
            }
            if {[$iterm isOutputSignal] && [input_loads $net] > $max_loads} {
                set kept 1
            }
            if {[$iterm isOutputSignal]} {
                set worst [expr {min($worst, [pin_slack [$inst getName]/[[$iterm getMTerm] getName] max])}]
            }
        }
        if {$kept || $worst < $setup_slack} {
            continue
        }
        lappend changed [list [$inst getName] $master ${base}_1]
    }
    set channel [open $file w]
    foreach entry $changed {
        lassign $entry name from to
        replace_cell [get_cells $name] $to
        puts $channel "$name $from $to"
    }
    close $channel
    puts "recovery: [llength $changed] cells downsized"
    return [llength $changed]
}

proc cell_area {with_spares} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill* [$master getName]]
                || (!$with_spares && [string match spare_* [$inst getName]])} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double($::dbu * $::dbu)}]
}

proc report_recovery {label} {
    puts [format "recovery %s: standard-cell area %.0f um2, %.0f um2 without spares" $label \
        [cell_area 1] [cell_area 0]]
}
