# spare cells for metal-only ECOs

# One group stands in each square of about 250 um whose area is at least 35% standard-cell
# rows, at the row site nearest the square's centre. A group's inputs are tied to
# levels that hold its outputs still, and no output is connected. A tie cell drives at most
# eight inputs, the fanout limit, so the 21 tied pins take two tielo cells and one tiehi.
set spare_square 250.0
set spare_min_fraction 0.35
set spare_cells {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 dfrbp sg13g2_dfrbp_1
    tiehi sg13g2_tiehi tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo
    diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp
}
set spare_ties {
    tiehi {nand2_0 A nand2_0 B nand2_1 A nand2_1 B a21oi A1 a21oi A2 a21oi B1 dfrbp RESET_B}
    tielo_0 {nor2_0 A nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A dfrbp D dfrbp CLK}
    tielo_1 {mux2 A0 mux2 A1 mux2 S xor2 A xor2 B}
}
set spare_tie_outputs {tiehi L_HI tielo_0 L_LO tielo_1 L_LO}

proc spare_instances {} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    return $spares
}

proc spare_flops {} {
    return [lsearch -all -inline -glob [lmap inst [spare_instances] {$inst getName}] *_dfrbp]
}

# Row area in one square, sampled every 5 um, with the sample nearest the square's centre.
proc row_samples {x0 y0 x1 y1} {
    set step [expr {round(5.0 * $::dbu)}]
    set inside 0
    set total 0
    set best ""
    set best_distance 1e30
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            incr total
            foreach row $rows {
                lassign $row rx0 ry0 rx1 ry1
                if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
                    incr inside
                    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $x $y]
                    }
                    break
                }
            }
        }
    }
    return [list [expr {$total ? double($inside) / $total : 0.0}] $best]
}

proc insert_spares {} {
    set db [ord::get_db]
    set core [$::block getCoreArea]
    set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($::spare_square * $::dbu)))}]
    set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / ($::spare_square * $::dbu)))}]
    set width [expr {([$core xMax] - [$core xMin]) / $columns}]
    set height [expr {([$core yMax] - [$core yMin]) / $rows}]
    set group 0
    set placed {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {[$core xMin] + $column * $width}]
            set y0 [expr {[$core yMin] + $row * $height}]
            lassign [row_samples $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] fraction point
            if {$fraction < $::spare_min_fraction} {
                continue
            }
            lassign $point x y
            set prefix [format "spare_%02d" $group]
            dict for {cell master_name} $::spare_cells {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "spares: no cell $master_name"
                }
                set inst [odb::dbInst_create $::block $master ${prefix}_$cell]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
            }
            dict for {tie loads} $::spare_ties {
                set tie_inst [$::block findInst ${prefix}_$tie]
                set net [odb::dbNet_create $::block ${prefix}_${tie}_net]
                [$tie_inst findITerm [dict get $::spare_tie_outputs $tie]] connect $net
                foreach {cell pin} $loads {
                    [[$::block findInst ${prefix}_$cell] findITerm $pin] connect $net
                }
            }
            lappend placed [format "%s (%.1f %.1f) %.0f%%" $prefix [expr {$x / double($::dbu)}] \
                [expr {$y / double($::dbu)}] [expr {100.0 * $fraction}]]
            incr group
        }
    }
    global_connect
    puts "spares: $group groups of [dict size $::spare_cells] cells in squares of\
        [format %.1f [expr {$width / double($::dbu)}]] x [format %.1f [expr {$height / double($::dbu)}]] um"
    foreach line $placed {
        puts "spares: $line"
    }
    return $group
}

# Spare gates and tie nets are kept from repair and removal. The spare flop stays free
# until the tree is built, because the tree builder stops on a dont-touch register.
proc keep_spares {with_flops} {
    set kept 0
    foreach inst [spare_instances] {
        if {!$with_flops && [string match *_dfrbp [$inst getName]]} {
            continue
        }
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
    foreach net [$::block getNets] {
        if {[string match spare_*_net [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
    return $kept
}

# spares after a stage, by cell, as the record counts them
proc count_spares {} {
    set counts [dict create]
    foreach inst [spare_instances] {
        dict incr counts [[$inst getMaster] getName]
    }
    set groups [llength [lsearch -all -glob [lmap inst [spare_instances] {$inst getName}] *_dfrbp]]
    puts "spares: $groups groups, [llength [spare_instances]] cells,\
        [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]"
    return $groups
}

# The setup check lists each spare flop's tied clock pin as an unclocked register. Those pins
# are dropped, and the count must be exactly one for each group, so that any other untimed
# pin, or a spare that went missing, fails. Its data and reset pins, behind no clock, are not
# listed as endpoints.
set spare_untimed_pins {CLK}

# An output port that carries a generated clock (llr_clk) is a clock source, not an endpoint.
proc check_untimed {file groups} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $file
    set channel [open $file]
    set untimed {}
    set dropped {}
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {![string match "  *" $line] || [lsearch -exact $clock_sources $name] >= 0} {
            continue
        }
        if {[regexp {^spare_\d+_dfrbp/(\w+)$} $name -> pin] && $pin in $::spare_untimed_pins} {
            lappend dropped $name
        } else {
            lappend untimed $name
        }
    }
    close $channel
    set planned [expr {$groups * [llength $::spare_untimed_pins]}]
    set failures {}
    if {[llength $untimed]} {
        puts "untimed: [join $untimed {, }]"
        lappend failures "[llength $untimed] endpoints or pins untimed ([file tail $file])"
    }
    puts "untimed: [llength $dropped] spare flop pins dropped, $planned planned"
    if {[llength $dropped] != $planned} {
        lappend failures "[llength $dropped] spare flop pins untimed, not the $planned planned"
    }
    return $failures
}
