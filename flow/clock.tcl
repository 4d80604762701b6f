# clock trees, the clk trunk from the south pad, then setup and hold repair

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffers -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew

# The root buffer of clk goes to the middle of the core, so that the pad net runs straight
# north to it on Metal4, at twice the minimum width and spacing.
set trunk_net [pad_net u_pad_clk p2c]
set roots [lsearch -all -inline -not -exact [lmap iterm [$trunk_net getITerms] {$iterm getInst}] [$block findInst u_pad_clk]]
if {[llength $roots] != 1} {
    error "the clk pad net should drive one root buffer, not [llength $roots]"
}
set root [lindex $roots 0]
set core [$block getCoreArea]
set pad_box [[$block findInst u_pad_clk] getBBox]
set trunk_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root setLocation $trunk_x $trunk_y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
puts [format "clock: trunk %s to %s at (%.2f %.2f)" [$trunk_net getName] [$root getName] \
    [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex [$root getLocation] 1] / double($dbu)}]]

# Port budgets count from the mean clock arrival, which the constraints read once the tree
# stands, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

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
