# ECO on the routed design: the last setup, hold, slew and antenna misses, on extracted wires

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_route_adjustments

extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min

# The incremental session starts before the first edit, so that every net that the repairs
# touch gets its routes again and the rest keep their wires.
global_route -start_incremental
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $results/route_drc.rpt -verbose 1

route_checks
