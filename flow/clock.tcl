# clock trees, the clk trunk from the south pad, then setup and hold repair in every scene

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# trunk
# A buffer in the middle of the core, straight north of the clk pad, roots every tree below
# it, and is kept out of the tree builder's hands.
set core [$block getCoreArea]
set pad_box [[$block findInst u_pad_clk] getBBox]
set trunk_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [[pad_net u_pad_clk p2c] getName]] \
    -location [list $trunk_x $trunk_y] -buffer_name clock_trunk -net_name clock_root]
set root [$block findInst [get_full_name $root]]

# The buffer takes the row through the core's centre and is held there while the placer
# moves the cells in its way. Left to the legalizer, it took whichever neighbouring row had
# room, which moved it from the released floorplan when the netlist changed.
set centre_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $trunk_y * $dbu && $trunk_y * $dbu < [$box yMax]
            && [$box xMin] <= $trunk_x * $dbu && $trunk_x * $dbu < [$box xMax]} {
        set centre_row $row
        break
    }
}
if {$centre_row eq {}} {
    error "no row holds the core's centre at ($trunk_x $trunk_y)"
}
set site_width [[$centre_row getSite] getWidth]
set row_x [[$centre_row getBBox] xMin]
set root_x [expr {$row_x + int(round(($trunk_x * $dbu - $row_x) / $site_width)) * $site_width}]
$root setOrient [$centre_row getOrient]
$root setLocation $root_x [[$centre_row getBBox] yMin]
$root setPlacementStatus FIRM
detailed_placement
set_dont_touch [get_cells [$root getName]]

# llr_div source
# The divided clock leaves the divider flop through the clock mux. The fanout repair after
# the tree hung the mux behind a drive-1 buffer, which added its delay to every llr_div sink
# and took the insertion delay over 3.5 ns. The flop's data loads go behind a buffer of
# their own instead, and the flop's net is kept as it is, the mux alone on it with that buffer.
set divider [$block findInst {u_core/u_llr_out/divider$_DFF_PN0_}]
set mux [$block findInst u_core/u_llr_out/u_div_mux/u_cell]
if {$divider eq "NULL" || $mux eq "NULL"} {
    error "no llr_div divider flop or clock mux"
}
set divider_net [[$divider findITerm Q] getNet]
if {[[[$mux findITerm A0] getNet] getName] ne [$divider_net getName]} {
    error "the llr_div clock mux is not on the divider's net [$divider_net getName]"
}
set llr_divider_buffer sg13g2_buf_2
set data_pins {}
foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
        lappend data_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
insert_buffer -buffer_cell $llr_divider_buffer -net [get_nets [$divider_net getName]] -load_pins $data_pins \
    -buffer_name llr_divider_data -net_name llr_divider_data
set_dont_touch [get_nets [$divider_net getName]]
detailed_placement
puts "clock: llr_div mux alone on [$divider_net getName], [llength $data_pins] data loads behind a buffer"

# spare flops as sinks
# An ECO clocks a spare flop from a leaf buffer near it with room for one more sink. The
# spare flops join clk while the tree is built, so that the tree puts a leaf by each of
# them, and go back to their tie cells after, which leaves that leaf its room.
set spare_clock_ties [dict create]
foreach name [spare_flops] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set tie_net [$clock_pin getNet]
    dict set spare_clock_ties $name [$tie_net getName]
    unset_dont_touch [get_nets [$tie_net getName]]
    $clock_pin disconnect
    $clock_pin connect [[$root findITerm X] getNet]
}

# trees
# The tree builder's own rules stay off, because only the trunk is asked to be wide and the
# Metal4 and Metal5 tracks are scarce between the macros.
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none

dict for {name tie_net} $spare_clock_ties {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $tie_net]
}
puts "clock: [dict size $spare_clock_ties] spare flops back on their tie cells after the tree"
keep_spares 1

# The tree builder drives the long run north from a buffer at the pad. Every net from the
# pad to the trunk buffer gets the trunk's rule, twice the minimum width and spacing, and
# Metal4 with Metal5 for any jog.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set net [pad_net u_pad_clk p2c]
set trunk_nets {}
while {[llength $trunk_nets] < 8} {
    lappend trunk_nets $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "trunk net [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if {$load eq $root} {
        break
    }
    set net [[$load findITerm X] getNet]
}
# The trunk buffer moves onto the column of the buffer at the pad, so that the run north
# needs no jog, which the router would otherwise make on Metal4 against its direction.
if {[llength $trunk_nets] > 1} {
    set feeder [[[lindex $trunk_nets end] getFirstOutput] getInst]
    lassign [$root getLocation] root_x root_y
    $root setPlacementStatus PLACED
    $root setLocation [lindex [$feeder getLocation] 0] $root_y
    $root setPlacementStatus FIRM
    $feeder setPlacementStatus FIRM
    detailed_placement
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
    set_dont_touch [get_nets [$net getName]]
}
lassign [$root getLocation] root_x root_y
puts [format "clock: trunk from u_pad_clk over %s to %s at (%.2f %.2f)" \
    [join [lmap net $trunk_nets {$net getName}] {, }] [$root getName] [expr {$root_x / double($dbu)}] \
    [expr {$root_y / double($dbu)}]]

# constraints again, as the sign-off reads them behind the tree
set ::clock_tree_built 1
read_sdc -mode flow $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# shift scenes
# Shift puts every domain on the clk pad, so the capture paths between the former domains
# meet on one clock with the skew between their trees. Hold repair sees them only with the
# shift constraints loaded beside the flow's.
add_shift_scenes

# falling-edge sinks
# The lockup latches and the llr_clk flop (behind its inverter) take the falling edge of clk,
# which the tree's buffers and long leaf wires pass 0.4 to 0.7 ns after the rising one at the
# slow corner. Each such pin moves up to a buffer-driven net nearer the root. A lockup latch
# opens on the falling edge and closes on the rising one, so it takes the net where the mean
# of its two edges comes nearest the registers' rising edge at its old place, and goes with
# its tie cell to that net's driver. The llr_clk inverter stays at its pad, takes only nets
# driven near it, and only its falling edge counts. Arrivals are read in the shift mode,
# where clk alone reaches every pin.
estimate_parasitics -placement
set_mode shift
hold_port_a_select 1
foreach iterm [falling_edge_sinks] {
    set sink [$iterm getInst]
    set movable [string match scan_lockup_* [$sink getName]]
    set target [clock_pin_latency [get_pins [iterm_name $iterm]] clk shift_slow r]
    set net [$iterm getNet]
    set best $net
    set best_error [edge_error [get_pins [iterm_name $iterm]] $target $movable]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq $root
                || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set upper [$net getFirstOutput]
        if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]
                || (!$movable && [distance [$upper getInst] $sink] > $falling_edge_reach)} {
            continue
        }
        set error [edge_error [get_pins [iterm_name $input]] $target $movable]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq [$iterm getNet]} {
        continue
    }
    puts [format "clock: %s moves from %s to %s" [iterm_name $iterm] [[$iterm getNet] getName] \
        [$best getName]]
    $iterm disconnect
    $iterm connect $best
    if {$movable} {
        set location [[[$best getFirstOutput] getInst] getLocation]
        foreach inst [list $sink [$block findInst [$sink getName]_tie]] {
            if {$inst ne "NULL"} {
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
            }
        }
    }
}
hold_port_a_select 0
set_mode flow
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# area recovery
# Timing buffers on paths with over 1 ns of setup slack are removed where their driver can
# take the load, and cells on such paths go to drive 1, then repair mends what they broke.
report_recovery before
set names [unneeded_buffers $recover_setup_slack $recover_hold_slack $max_fanout $recover_span]
remove_named_buffers $names $results/removed_buffers.txt
downsize_cells $recover_setup_slack $recover_loads $results/downsized_cells.txt
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
report_recovery after

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

if {[catch {check_placement -verbose -report_file_name $results/check_placement.txt} message]} {
    lappend failures "illegal placement: $message"
}
