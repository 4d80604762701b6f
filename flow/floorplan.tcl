# die, core, rows, tracks, macros and the northeast keep-out

# sizing from the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            incr flop_count
        }
    }
}

set expected_area [expr {($cell_area + $flop_count * $scan_area_per_flop) * (1.0 + $growth)}]
set core_raw [expr {sqrt(($expected_area + $macro_area) / $target_utilization)}]

# whole sites across and whole rows up, so the core is square to within a row
# Since RTL freeze the core is the frozen one, and the sum above is only reported.
set core_width [expr {round($core_raw / $site_width) * $site_width}]
set core_height [expr {round($core_raw / $row_height) * $row_height}]
puts [format "sizing: the netlist alone would give a core of %.2f x %.2f um" $core_width $core_height]
lassign $frozen_core core_width core_height

# The core's corner sits on the site and row grid, so the margins round up to it.
set margin [expr {$pad_height + $core_ring_band}]
set core_x0 [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_side [expr {max($core_x1, $core_y1) + $margin}]

puts [format "sizing: cells %.0f um2 (%d flops), expected after scan and growth %.0f um2, macros %.0f um2" \
    $cell_area $flop_count $expected_area $macro_area]
puts [format "sizing: core %.2f x %.2f um (raw %.2f), margin %.2f um, die %.2f um, utilization after growth %.1f%%" \
    $core_width $core_height $core_raw $margin $die_side \
    [expr {100.0 * ($expected_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# tracks at the cells' pitches, which the kit's own tracks miss, in step with the core's corner
set track_offset_x [expr {fmod($core_x0, $track_pitch_x)}]
set track_offset_y [expr {fmod($core_y0, $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $track_offset_x -x_pitch $track_pitch_x -y_offset $track_offset_y \
        -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# macros by master, named by their wrapper instance
proc snap {value step direction} {
    set count [expr {$value / $step}]
    if {$direction eq "up"} {
        set count [expr {ceil($count - 1e-9)}]
    } else {
        set count [expr {floor($count + 1e-9)}]
    }
    return [expr {$count * $step}]
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(?:^|/)(fifo_ram[01]|fft_ram[01]|eq_ram|state_ram|pp_ram[01])/u_sram$} $name -> wrapper]} {
        error "macro [$inst getName] belongs to no known memory wrapper"
    }
    if {[dict exists $macros $wrapper]} {
        error "two macros under $wrapper"
    }
    dict set macros $wrapper $inst
}
if {[dict size $macros] != 8} {
    error "expected eight macros, found [dict keys $macros]"
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# keep-out box, rounded out to whole sites and rows
set keepout_x [snap [expr {$keepout_fraction * $core_width}] $site_width up]
set keepout_y [snap [expr {$keepout_fraction * $core_height}] $row_height up]
set keepout [list [expr {$core_x1 - $keepout_x}] [expr {$core_y1 - $keepout_y}] $core_x1 $core_y1]
puts [format "keep-out: %.2f x %.2f um at (%.2f %.2f)" $keepout_x $keepout_y [lindex $keepout 0] [lindex $keepout 1]]

# Every macro faces its logic across a pin-side channel: R0 pins point down, MX pins up.
set state [dict get $macros state_ram]
set eq [dict get $macros eq_ram]
set fifo0 [dict get $macros fifo_ram0]
set fifo1 [dict get $macros fifo_ram1]
set fft0 [dict get $macros fft_ram0]
set fft1 [dict get $macros fft_ram1]
set pp0 [dict get $macros pp_ram0]
set pp1 [dict get $macros pp_ram1]

# west column: tone pass pair in the southwest corner, fifo pair at the north edge
set places [dict create]
dict set places state_ram [list $core_x0 $core_y0 MX]
set y [snap [expr {$core_y0 + [macro_height $state] + $pin_channel}] $row_height up]
dict set places eq_ram [list $core_x0 $y R0]
set fifo0_y [snap [expr {$core_y1 - [macro_height $fifo0]}] $row_height down]
dict set places fifo_ram0 [list $core_x0 $fifo0_y R0]
set y [snap [expr {$fifo0_y - $pin_channel - [macro_height $fifo1]}] $row_height down]
dict set places fifo_ram1 [list $core_x0 $y MX]

# Butterfly pair east of the fifo column and below the keep-out. The gap to the fifo column
# is as wide as a pin channel, because the wires from the capture channel down to the
# butterfly can only run north and south between the macros.
set x [snap [expr {$core_x0 + [macro_width $fifo0] + $pin_channel}] $site_width up]
set fft0_y [snap [expr {[lindex $keepout 1] - $side_channel - [macro_height $fft0]}] $row_height down]
dict set places fft_ram0 [list $x $fft0_y R0]
set y [snap [expr {$fft0_y - $pin_channel - [macro_height $fft1]}] $row_height down]
dict set places fft_ram1 [list $x $y MX]

# ping-pong pair in the southeast corner
set x [snap [expr {$core_x1 - [macro_width $pp0]}] $site_width down]
dict set places pp_ram0 [list $x $core_y0 MX]
set y [snap [expr {$core_y0 + [macro_height $pp0] + $pin_channel}] $row_height up]
dict set places pp_ram1 [list $x $y R0]

dict for {wrapper place} $places {
    lassign $place x y orientation
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-10s %-3s at (%8.2f %8.2f) size %.2f x %.2f" $wrapper $orientation $x $y \
        [macro_width $inst] [macro_height $inst]]
}

# The gap between the FIFO column and the FFT pair is the only way north and south for the
# buses of the west and the MBIST controller above fft_ram0. A soft blockage, from the foot
# of fft_ram1 to the top of fifo_ram1, keeps the placer from filling it and its north mouth
# with logic, whose pins would take its Metal2 tracks.
set fifo1_box [[dict get $macros fifo_ram1] getBBox]
set fft0_box [[dict get $macros fft_ram0] getBBox]
set fft1_box [[dict get $macros fft_ram1] getBBox]
set channel_top [expr {max([$fft0_box yMax], [$fifo1_box yMax])}]
set channel_box [list [$fifo1_box xMax] [$fft1_box yMin] [$fft0_box xMin] $channel_top]
set channel [odb::dbBlockage_create $block {*}$channel_box]
$channel setSoft
puts [format "channel: soft blockage (%.2f %.2f) to (%.2f %.2f)" \
    {*}[lmap value $channel_box {expr {$value / double($dbu)}}]]

# rows: none under the macros and their halos, and none in slivers between macros that
# no power strap reaches
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# keep-out: rows cut back to its west edge, no cells, no wires of any kind
# The row just below it is cut too, because the keep-out's obstruction trims the rail on its
# top edge, which would leave the cells there off the supply.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < round($keepout_y0 * $dbu) || [$row_box xMax] <= round($keepout_x0 * $dbu)} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set y0 [$row_box yMin]
    set site_count [expr {(round($keepout_x0 * $dbu) - $x0) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$site_count > 0} {
        odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $site_count [$site getWidth]
    }
}
odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {round($keepout_x0 * $dbu)}] \
            [expr {round($keepout_y0 * $dbu)}] [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
    }
}

# numbers for the floorplan check
set record [open $::env(FLOW_RESULTS)/floorplan_numbers.tcl w]
foreach name {core_width core_height die_side margin core_x0 core_y0 core_x1 core_y1 keepout_x0 keepout_y0 keepout_x1 keepout_y1 \
        cell_area expected_area macro_area flop_count} {
    puts $record [format "set %s %.3f" $name [set $name]]
}
close $record
