# scan: flops swapped to their scan twins after the floorplan, chains stitched by location
# after the first global placement

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc pad_net {pad pin} {
    set inst [$::block findInst $pad]
    if {$inst eq "NULL"} {
        error "no pad $pad"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$pad/$pin is not connected"
    }
    return $net
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set enable [pad_net u_pad_scan_en p2c]
    set swapped 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $name]} {
            continue
        }
        # The twin has two more pins, so it takes the old cell's name and nets in place of a swap.
        set cell_name [$inst getName]
        $inst rename ${cell_name}_plain
        set twin [odb::dbInst_create $::block [$db findMaster [dict get $::scan_twins $name]] $cell_name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to their scan twins"
    return $swapped
}

# Follows a clock pin up through buffers, inverters and clock gates to the net that roots its
# tree, with the number of inversions on the way.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        set cell [$master getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr inversions
        } elseif {[string match sg13g2_*lgcp_* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            break
        }
    }
    if {$net eq "NULL"} {
        return "none 0"
    }
    return "[$net getName] [expr {$inversions % 2}]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc stitch_scan_chains {} {
    set db [ord::get_db]
    set latch_master [$db findMaster sg13g2_dllrq_1]
    set gate_master [$db findMaster sg13g2_and2_1]
    set scan_enable [pad_net u_pad_scan_en p2c]
    set tie_master [$db findMaster sg13g2_tiehi]

    # Flops on the falling edge of clk go first, at the head of a chain, then the flops of
    # each clock tree together, so that lockup latches are few, each tree in a serpentine
    # over horizontal bands.
    set flops {}
    set spares 0
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
                incr spares
            }
            continue
        }
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set band [expr {int($y / ($::scan_band_height * $::dbu))}]
            set key [expr {$band % 2 ? -$x : $x}]
            lassign [clock_root [$inst findITerm CLK]] root inverted
            lappend flops [list "[expr {1 - $inverted}] $root" $band $key $inst]
        }
    }
    puts "scan: $spares spare flops left out of the chains"
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -index 0 $flops]
    set count [llength $flops]
    if {$count < $::scan_chains} {
        error "only $count scan flops"
    }
    set order {}
    foreach entry $flops {
        lappend order [lindex $entry 3]
    }

    # A synchronizer's first stage may feed only its second stage, so the chain takes the
    # second stage right after the first. Both share one clock, so no lockup falls between.
    foreach inst $order {
        set name [$inst getName]
        if {![regexp {stage1[^/]*$} $name]} {
            continue
        }
        set partner [$::block findInst [regsub {stage1([^/]*)$} $name {stage2\1}]]
        if {$partner eq "NULL"} {
            error "scan: no second stage for $name"
        }
        set order [lsearch -all -inline -not -exact $order $partner]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $partner]
    }

    # four runs whose lengths differ by one at most; a run that would end between the two
    # stages takes the pair one place earlier instead
    set lengths {}
    set first 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set length [expr {$count / $::scan_chains + ($chain < $count % $::scan_chains)}]
        lappend lengths $length
        incr first $length
        set last [lindex $order [expr {$first - 1}]]
        if {$chain < $::scan_chains - 1 && [regexp {stage1[^/]*$} [$last getName]]} {
            set before [lindex $order [expr {$first - 2}]]
            set pair [lrange $order [expr {$first - 1}] $first]
            set order [lreplace $order [expr {$first - 2}] $first {*}$pair $before]
        }
    }

    set first 0
    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set length [lindex $lengths $chain]
        set members [lrange $order $first [expr {$first + $length - 1}]]
        incr first $length
        set index 0
        foreach flop $members {
            set name [$flop getName]
            if {[regexp {stage1[^/]*$} $name]} {
                set next [lindex $members [expr {$index + 1}]]
                if {$next eq "" || [$next getName] ne [regsub {stage1([^/]*)$} $name {stage2\1}]} {
                    error "scan: $name is not followed by its second stage"
                }
            }
            incr index
        }

        set previous_net [pad_net u_pad_scan_in_$chain p2c]
        set previous_root ""
        set previous_clock ""
        foreach flop $members {
            set clock_pin [$flop findITerm CLK]
            set root [lindex [clock_root $clock_pin] 0]
            if {$previous_root ne "" && $root ne $previous_root} {
                # lockup latch, open while the launching clock is low
                set name "scan_lockup_${chain}_$latches"
                set latch [odb::dbInst_create $::block $latch_master $name]
                set tie [odb::dbInst_create $::block $tie_master "${name}_tie"]
                $latch setLocation {*}[$flop getLocation]
                $tie setLocation {*}[$flop getLocation]
                $latch setPlacementStatus PLACED
                $tie setPlacementStatus PLACED
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm RESET_B] connect [output_net $tie L_HI]
                set previous_net [output_net $latch Q]
                incr latches
            }
            [$flop findITerm SCD] connect $previous_net
            set previous_net [output_net $flop Q]
            set previous_root $root
            set previous_clock [$clock_pin getNet]
        }

        # The chain's end reaches its pad through an AND with scan_en, so the scan outputs stay
        # low outside shift, as they are in the RTL, instead of showing a functional flop.
        set gate [odb::dbInst_create $::block $gate_master "scan_out_gate_$chain"]
        $gate setLocation {*}[[lindex $members end] getLocation]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect $previous_net
        set gated_net [odb::dbNet_create $::block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gated_net

        # the gated end replaces the scan output's tie-off
        set output [[$::block findInst u_pad_scan_out_$chain] findITerm c2p]
        set old_net [$output getNet]
        $output disconnect
        $output connect $gated_net
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set driver [$old_net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $old_net
        }
        puts "scan: chain $chain has $length flops"
    }
    puts "scan: $latches lockup latches"
    global_connect
}
