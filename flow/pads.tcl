# pad ring: the sides of the interface's Ports table

proc bus {name first last} {
    set pads {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend pads ${name}_$bit
    }
    return $pads
}

# supply nets of every cell, macro and pad, set before the pad ring joins its rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# each side from its west or south end
set west_pads [concat vdd_west vss_west [bus adc_data 0 5] iovdd_west adc_clk iovss_west [bus adc_data 6 11]]
set east_pads [concat vss_east vdd_east [bus llr_data 0 3] iovdd_east llr_clk iovss_east [bus llr_data 4 7] \
    llr_valid llr_sos]
set south_west_pads [list irq spi_miso spi_mosi spi_cs_n spi_sclk vdd_south vss_south rst_n]
set south_east_pads [concat test_mode scan_en [bus scan_in 0 3] [bus scan_out 0 3]]

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
    -offset 0

# offsets count from the die edge; a side's row runs between its corner cells
set row_start $pad_height
set row_end [expr {$die_side - $pad_height}]

proc place_side {row pads start pitch} {
    set location $start
    foreach pad $pads {
        place_pad -row $row -location $location u_pad_$pad
        set location [expr {$location + $pitch}]
    }
}

# west: spread over the whole side
set pitch [expr {floor(($row_end - $row_start) / [llength $west_pads])}]
place_side IO_WEST $west_pads [expr {$row_start + ($pitch - $pad_width) / 2}] $pitch

# east: only below the keep-out, so no pad wire crosses it
set east_end [expr {$keepout_y0 - $side_channel}]
set pitch [expr {floor(($east_end - $row_start) / [llength $east_pads])}]
place_side IO_EAST $east_pads [expr {$row_start + ($pitch - $pad_width) / 2}] $pitch

# south: clk in the middle, SPI and irq to its west, test to its east
set clk_location [expr {$die_side / 2.0 - $pad_width / 2}]
set half [expr {$clk_location - $row_start}]
set pitch [expr {floor($half / max([llength $south_west_pads], [llength $south_east_pads]))}]
place_pad -row IO_SOUTH -location $clk_location u_pad_clk
place_side IO_SOUTH $south_west_pads [expr {$clk_location - $pitch * [llength $south_west_pads]}] $pitch
place_side IO_SOUTH $south_east_pads [expr {$clk_location + $pitch}] $pitch

# north: two supply pairs on the west half, each pair split by a filler because the
# kit's supply pads break its rules where they abut
set filler_gap 10.0
set quarter [expr {($die_side / 2.0 - $row_start) / 4}]
foreach pair {0 1} {
    set location [expr {$row_start + (2 * $pair + 1) * $quarter - $pad_width - $filler_gap / 2}]
    place_side IO_NORTH [list vdd_north$pair vss_north$pair] $location [expr {$pad_width + $filler_gap}]
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_io_terminals */pad

# Each signal port goes onto the Metal5 shape of its bond pad, the top signal layer, so that
# no signal net reaches above Metal5. The pad's own layers join the two.
set port_layer [$tech findLayer $signal_layer_top]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $pin $port_layer {*}$box
        }
        $pin setPlacementStatus FIRM
    }
}

# Supply terminals sit on the bond side of the supply pads, where the board feeds them.
foreach {net pin pads} {VDD vdd u_pad_vdd_* VSS vss u_pad_vss_* IOVDD iovdd u_pad_iovdd_* IOVSS iovss u_pad_iovss_*} {
    set supply [$block findNet $net]
    set terminal [odb::dbBTerm_create $supply $net]
    $terminal setSigType [$supply getSigType]
    $terminal setIoType INOUT
    place_io_terminals $pads/$pin
}
remove_io_rows
