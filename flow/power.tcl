# supply nets, core ring, core grid and the macros' straps

# the pads' rules were made before their ring was joined; this catches later cells
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# core grid: ring fed by the supply pads, Metal1 rails, Metal5 across and TopMetal1 up
define_pdn_grid -name core_grid -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# Half the Metal5 pitch is an odd number of rows, so each strap lies on a rail of its own
# net and leaves the rail vias of the other net free.
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {$metal5_strap_pitch / 2 - $metal5_strap_width / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 2}] -extend_to_core_ring

# keep-out frame
# Straps that meet the keep-out stop at its edge, so one pair of TopMetal1 straps runs
# along its west edge and one pair of TopMetal2 straps along its south edge, each from ring
# to ring, and every cut strap is fed from both ends.
set frame_clearance [expr {$keepout_grid_margin + $ring_spacing}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $frame_strap_width -spacing $ring_spacing \
    -offset [expr {$keepout_x0 - $core_x0 - $frame_clearance - 2 * $frame_strap_width - $ring_spacing}] \
    -pitch $core_width -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $frame_strap_width -spacing $ring_spacing \
    -offset [expr {$keepout_y0 - $core_y0 - $frame_clearance - 2 * $frame_strap_width - $ring_spacing}] \
    -pitch $core_height -number_of_straps 1 -extend_to_core_ring
# The rails run parallel to the Metal5 straps and join the grid at TopMetal1, and at Metal5
# where a strap lies on them. Both via stacks are held to a few cuts along the rail. One
# along the whole overlap with a Metal5 strap would close Metal2 to Metal4 to every vertical
# route across that row, and the full width of a TopMetal1 strap takes nine vertical tracks
# in each of its columns.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_cuts
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns $rail_via_cuts
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The macros' supply pins run upright on Metal4 and the core grid does not reach them,
# so each macro gets its own Metal5 straps across them.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -halo $macro_grid_halo -starts_with POWER \
    -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $metal5_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# The grid trims its straps a little inside an obstruction's edge, so for its own run the
# keep-out is widened by a margin and then set back.
set margin [expr {round($keepout_grid_margin * $dbu)}]
set widened {}
foreach layer {Metal5 TopMetal1 TopMetal2} {
    lappend widened [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu) - $margin}] [expr {round($keepout_y0 * $dbu) - $margin}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
}
pdngen
foreach obstruction $widened {
    odb::dbObstruction_destroy $obstruction
}

# keep-out frame into the east and west rings
# The grid ends the TopMetal2 frame straps at the last TopMetal1 strap of their net, since
# the ring's sides are on TopMetal1. Each is carried on over its net's ring on both sides
# and joined to it there by a TopVia2 array as wide as the ring.
set frame_layer [$tech findLayer TopMetal2]
set frame_via ""
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set frame {}
    set ring_boxes {}
    set ring_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"} {
                    lappend ring_vias $box
                }
                if {$frame_via eq "" && $via ne "NULL" && [$box getWireShapeType] eq "RING"
                    && [[$via getBottomLayer] getName] eq "TopMetal1"} {
                    set frame_via [odb::dbVia_create $block frame_via6_7]
                    $frame_via setViaGenerateRule [$via getViaGenerateRule]
                    set params [$via getViaParams]
                    set enclosure [$params getYTopEnclosure]
                    set cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
                    $params setNumCutRows [expr {(round($frame_strap_width * $dbu) - 2 * $enclosure
                        + [$params getYCutSpacing]) / $cut_pitch}]
                    $frame_via setViaParams $params
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [$box getWireShapeType] eq "STRIPE"
                && [$box xMin] > round($core_x0 * $dbu) && [$box xMax] < round($core_x1 * $dbu)} {
                lappend frame $swire $box
            } elseif {$layer eq "TopMetal1" && [$box getWireShapeType] eq "RING"} {
                lappend ring_boxes $box
            }
        }
    }
    if {[llength $frame] != 2 || [llength $ring_boxes] != 2} {
        error "$net_name: keep-out frame strap or ring sides not found"
    }
    lassign $frame swire box
    set y0 [$box yMin]
    set y1 [$box yMax]
    set ring_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $ring_boxes]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $frame_layer [[lindex $ring_boxes 0] xMin] $y0 [[lindex $ring_boxes 1] xMax] $y1 STRIPE
    foreach ring $ring_boxes {
        set joined 0
        foreach box $ring_vias {
            if {[$box xMin] < [$ring xMax] && [$box xMax] > [$ring xMin] && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set joined 1
            }
        }
        if {$joined} {
            puts "$net_name keep-out frame meets a pad's own TopVia2 array on the ring at x = [expr {[$ring xMin] / double($dbu)}]"
            continue
        }
        odb::dbSBox_create $swire $frame_via [expr {([$ring xMin] + [$ring xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
}

# rail stacks under the Metal5 straps
# The grid joins a followpin to a Metal5 strap of its own net through one via array at the
# middle of their overlap, and the whole row's current then runs along the thin rail. The
# same four-cut stack is repeated along the overlap at the rail stack pitch, wherever it
# clears the other vias of the row.
set stack_pitch [expr {round($rail_stack_pitch * $dbu)}]
set stack_clearance [expr {round($rail_stack_clearance * $dbu)}]
set added_stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set row_vias [dict create]
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend row_vias $y [list [$box xMin] [$box xMax]]
            set via [$box getBlockVia]
            if {$via ne "NULL" && [string match via1_2_*_1_4_* [$via getName]]} {
                lappend stacks [list $swire $box]
            }
        }
    }
    foreach stack $stacks {
        lassign $stack swire first
        set x [expr {([$first xMin] + [$first xMax]) / 2}]
        set y [expr {([$first yMin] + [$first yMax]) / 2}]

        # only the Metal1 to Metal5 stacks, not those that go on up to TopMetal1
        set column {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && ([$box xMin] + [$box xMax]) / 2 == $x && ([$box yMin] + [$box yMax]) / 2 == $y} {
                lappend column $box
            }
        }
        set names [lsort [lmap box $column {[$box getBlockVia] getName}]]
        if {[llength $column] != 4 || ![string match via4_5_* [lindex $names 3]]} {
            continue
        }

        # the overlap, from the name that the grid gives the array
        regexp {^via1_2_([0-9]+)_} [lindex $names 0] -> overlap_width
        set half_stack [expr {([$first xMax] - [$first xMin]) / 2}]
        set x_low [expr {$x - $overlap_width / 2 + $half_stack + $stack_clearance}]
        set x_high [expr {$x + $overlap_width / 2 - $half_stack - $stack_clearance}]
        set count [expr {($x_high - $x_low) / $stack_pitch}]
        set start [expr {$x_low + (($x_high - $x_low) - $count * $stack_pitch) / 2}]
        set start [expr {$start - $start % 10}]
        for {set index 0} {$index <= $count} {incr index} {
            set stack_x [expr {$start + $index * $stack_pitch}]
            set clear 1
            foreach span [dict get $row_vias $y] {
                lassign $span span_low span_high
                if {$stack_x + $half_stack + $stack_clearance > $span_low
                    && $stack_x - $half_stack - $stack_clearance < $span_high} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            foreach box $column {
                odb::dbSBox_create $swire [$box getBlockVia] $stack_x $y [$box getWireShapeType]
            }
            dict lappend row_vias $y [list [expr {$stack_x - $half_stack}] [expr {$stack_x + $half_stack}]]
            incr added_stacks
        }
    }
}
puts "rail stacks added under the Metal5 straps: $added_stacks"
