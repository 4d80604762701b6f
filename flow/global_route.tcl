# global route, antenna diodes and repair on the global routes

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_route_adjustments

# diodes at the output pads
# The pads' LEF gives their inputs no gate area, so the antenna check cannot see a long wire
# into them. Each input gets a diode in the core next to its pad.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set diodes 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm c2p]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "antenna: $diodes diodes at output pads"
global_connect
detailed_placement

global_route -congestion_report_file $results/congestion.rpt -congestion_iterations $route_congestion_iterations \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# antennas
# Diodes go in on the global routes, with a margin below the ratio, so that the detailed route
# only has to bridge what is left.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

write_guides $results/grt.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
