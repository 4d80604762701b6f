# Metal-only ECO, wiring: the nets that gained pins are routed on Metal1 to Metal3 while every
# other net is held where it lies

set out $::env(ECO_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(ECO_THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $out/prepared.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $out/route.txt]
set routed_nets [split [string trim [read $file]] "\n"]
close $file
set joining_pins {}
set file [open $out/reconnections.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {![string match "#*" $line]} {
        lappend joining_pins [join [lrange $line 0 1] " "]
    }
}
close $file

proc pin_name {iterm} {
    return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# held nets
# Every other net becomes special, its wires fixed shapes, so that the router can neither
# move nor reroute it. Only the wiring of the routed nets is taken from this session.
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
# A routed net that already has wire above Metal3 keeps that wiring as fixed shapes of its
# own, since the router would otherwise route it anew on the lower layers.
proc has_upper_wire {wire} {
    foreach layer {Via3 Metal4 Via4 Metal5} {
        if {[lsearch [wire_layers $wire] $layer] >= 0} {
            return 1
        }
    }
    return 0
}
proc wire_layers {wire} {
    set layers {}
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} {
            foreach box [[$::shape getTechVia] getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[$::shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}
# A routed net with wire above Metal3 is held like the others, and its new pins are joined by a
# stub net of their own. The stub ends on a pin drawn over the net's Metal2 or Metal3 shape
# nearest the cut pin, where the net arrives at the register file. Routed as a whole, such a
# net would be laid anew or joined through Via3.
set file [open $out/trace.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "cut_pin"} {
        set cut_iterm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
    }
}
close $file
set box [$cut_iterm getBBox]
set cut_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
proc nearest_anchor {wire place} {
    set best ""
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia] || [[$::shape getTechLayer] getName] ni {Metal2 Metal3}} {
            continue
        }
        set x [expr {max([$::shape xMin], min([lindex $place 0], [$::shape xMax]))}]
        set y [expr {max([$::shape yMin], min([lindex $place 1], [$::shape yMax]))}]
        set gap [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $best
}
set stubs {}
foreach name $routed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || ![has_upper_wire $wire]} {
        continue
    }
    set joining {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $joining_pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"] >= 0} {
            lappend joining $iterm
        }
    }
    foreach iterm $joining {
        lassign [nearest_anchor $wire $cut_place] gap layer x1 y1 x2 y2
        set stub [odb::dbNet_create $block eco1_stub_[llength $stubs]]
        $iterm disconnect
        $iterm connect $stub
        set bterm [odb::dbBTerm_create $stub [$stub getName]]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        lappend stubs [list $stub $name [$layer getName] $x1 $y1 $x2 $y2]
        puts [format "stub [$stub getName] joins [pin_name $iterm] to %s of $name at (%.2f %.2f %.2f %.2f)" [$layer getName] \
            [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[lsearch -exact $routed_nets [$net getName]] >= 0 && ![has_upper_wire [$net getWire]]} {
        continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "held: $held nets, $shapes shapes"

# route
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -bridge_antennas -verbose 1 -output_drc $out/route_drc.rpt
check_antennas -report_file $out/antenna.rpt

# The held nets' wires are dropped from this session's DEF, which serves only for the routed
# nets' wiring.
foreach net $held_nets {
    $net destroySWires
}
set file [open $out/stubs.txt w]
foreach entry $stubs {
    puts $file "[[lindex $entry 0] getName] [join [lrange $entry 1 end] { }]"
}
close $file
write_def $out/routed.def
