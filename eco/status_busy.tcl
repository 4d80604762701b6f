# Metal-only ECO, first step: find the cut pin on the routed base, take spare cells for
# STATUS bit 3 = mbist_busy | mbist_done, and write the reconnections and the patched netlist

set out $::env(ECO_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register's output through buffers and inverters: every net with its polarity, and the
# other input pins on them.
proc follow_register {inst} {
    set todo [list [list [output_net $inst] 0]]
    set nets {}
    set sinks {}
    while {[llength $todo]} {
        lassign [lindex $todo 0] net polarity
        set todo [lrange $todo 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] [list $net $polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend todo [list [output_net [$iterm getInst]] $polarity]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend todo [list [output_net [$iterm getInst]] [expr {1 - $polarity}]]
            } else {
                lappend sinks [list $iterm $net $polarity]
            }
        }
    }
    return [list $nets $sinks]
}

# registers and ports that a pin's logic reaches
proc fanout_ends {iterm} {
    set ends {}
    set todo [list [$iterm getInst]]
    set seen {}
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            if {[is_sequential [$sink getInst]]} {
                lappend ends [$sink getInst] [[$sink getMTerm] getName]
            } else {
                lappend todo [$sink getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends port [$bterm getName]
        }
    }
    return $ends
}

# the cut pin
# It is the one pin on mbist_busy or its inverse whose logic reaches spi_rdata[3] alone, at its
# D pin. Pins that also reach other registers (the shared 0x8000 reply select, host_req) are
# never taken.
set busy_register [find_register {u_mbist_ctrl\\?/mbist_busy\$}]
set done_register [find_register {u_mbist_ctrl\\?/mbist_done\$}]
set read_register [find_register {u_reg_file\\?/spi_rdata\\?\[3\\?\]\$}]
lassign [follow_register $busy_register] busy_nets busy_sinks
set candidates {}
foreach sink $busy_sinks {
    lassign $sink iterm net polarity
    if {[is_sequential [$iterm getInst]]} {
        continue
    }
    set ends [fanout_ends $iterm]
    set reaches [lsort -unique $ends]
    puts "busy pin [pin_name $iterm] on [$net getName], polarity $polarity, reaches [expr {[llength $ends] / 2}] register pins"
    if {[llength $ends] == 2 && [lindex $ends 0] eq $read_register && [lindex $ends 1] eq "D"} {
        lappend candidates $sink
    }
}
# deliberate test bug, for the proofs' own test: ECO_FAULT=shared_select takes the busy pin that
# also reaches host_req, which is the shared 0x8000 reply select
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "shared_select"} {
    set request_register [find_register {u_reg_file\\?/host_req\$}]
    set candidates {}
    foreach sink $busy_sinks {
        lassign $sink iterm net polarity
        if {![is_sequential [$iterm getInst]] && [lsearch -exact [fanout_ends $iterm] $request_register] >= 0} {
            lappend candidates $sink
        }
    }
    puts "deliberate test bug: the cut is taken on the shared reply select"
}
if {[llength $candidates] != 1} {
    error "[llength $candidates] pins on the busy nets reach spi_rdata\[3\] alone, not one"
}
lassign [lindex $candidates 0] cut_pin cut_net cut_polarity
set cut_place [pin_center $cut_pin]
puts "cut pin: [pin_name $cut_pin] on [$cut_net getName], takes busy [expr {$cut_polarity ? {inverted} : {true}}]"

# the spare group nearest the cut pin
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend groups $group [list $inst [distance $place $cut_place]]
    }
}
set best_group ""
dict for {group members} $groups {
    set nearest [lindex [lsort -integer -index 1 $members] 0 1]
    if {$best_group eq "" || $nearest < $best_distance} {
        set best_group $group
        set best_distance $nearest
    }
}
proc spares_by_distance {kind} {
    set found {}
    foreach member [dict get $::groups $::best_group] {
        lassign $member inst gap
        if {[regexp "^spare_${::best_group}_${kind}(_\\d+)?\$" [$inst getName]]} {
            lappend found [list $inst $gap]
        }
    }
    if {![llength $found]} {
        error "group $::best_group has no $kind"
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $found] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}
set nor_cells [spares_by_distance nor2]
set inv_cells [expr {$cut_polarity ? {} : [spares_by_distance inv]}]
puts [format "spare group %s, nearest cell %.1f um from the cut pin" $best_group [expr {$best_distance / 1000.0}]]

# the source nets: busy in its true polarity, and mbist_done, each the net with a pin
# nearest the spare gates
proc nearest_net {nets polarity place} {
    set best ""
    dict for {name entry} $nets {
        lassign $entry net net_polarity
        if {$net_polarity != $polarity} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [pin_center $iterm] $place]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return $best
}
set nor_place [pin_center [[lindex $nor_cells 0] findITerm Y]]
set busy_net [nearest_net $busy_nets 0 $nor_place]
lassign [follow_register $done_register] done_nets done_sinks
set done_net [nearest_net $done_nets 0 $nor_place]

# what the wiring step needs: the choice, and the pin shapes of every net and cell involved
set file [open $out/trace.txt w]
puts $file "cut_pin [pin_name $cut_pin]"
puts $file "cut_net [$cut_net getName]"
puts $file "cut_polarity $cut_polarity"
puts $file "busy_net [$busy_net getName]"
puts $file "done_net [$done_net getName]"
puts $file "group $best_group"
puts $file "nor2 [lmap inst $nor_cells {$inst getName}]"
puts $file "inv [lmap inst $inv_cells {$inst getName}]"
close $file

set iterms {}
foreach net [list $cut_net $busy_net $done_net] {
    lappend iterms {*}[$net getITerms]
}
foreach inst [concat $nor_cells $inv_cells] {
    foreach iterm [$inst getITerms] {
        lappend iterms $iterm
        if {[$iterm getNet] ne "NULL" && [regexp {^spare_\d+_tie} [[$iterm getNet] getName]]} {
            lappend iterms {*}[[$iterm getNet] getITerms]
        }
    }
}
set file [open $out/pins.txt w]
puts $file "# instance pin layer x1 y1 x2 y2"
set written {}
foreach iterm $iterms {
    set inst [$iterm getInst]
    set key "[$inst getName] [[$iterm getMTerm] getName]"
    if {[dict exists $written $key]} {
        continue
    }
    dict set written $key 1
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set rect [$box getBox]
            $transform apply $rect
            puts $file "$key [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
}
close $file
