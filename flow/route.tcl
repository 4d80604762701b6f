# global route, repair on its wires, detailed route and the route checks

# Crowding Metal2 slows detailed routing most, so its share is cut furthest.
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjustment_upper
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

global_route -congestion_report_file $results/congestion.rpt -verbose
write_guides $results/route.guide
write_def $results/global_route.def

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $results/route_drc.rpt
filler_placement sg13g2_fill_*
global_connect

set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min

set antenna_count [check_antennas -report_file $results/antennas.txt]
if {$antenna_count > 0} {
    lappend failures "$antenna_count antenna violations (antennas.txt)"
}
if {[file exists $results/route_drc.rpt] && [file size $results/route_drc.rpt] > 0} {
    lappend failures "router violations left (route_drc.rpt)"
}
