# fillers, detailed route and the route checks

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# Plain fill cells only, placed before the wires: decap cells break the kit's Metal1 rules
# beside some cells.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $results/route_drc.rpt -verbose 1

route_checks
