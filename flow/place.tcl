# global placement, scan stitching, repair and legal placement, then the stage's checks

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_route_adjustments

# The llr_div divider's net keeps the clock mux on it, where the clock stage looks for it.
# The timing-driven placement once put the mux behind an inverter pair there.
set divider_net [get_nets -of_objects [get_pins {u_core/u_llr_out/divider$_DFF_PN0_/Q}]]
set_dont_touch $divider_net
global_placement -timing_driven -routability_driven -density $place_density

# Spares stand fixed while the chains are stitched and the cells placed again, then are
# legalized with the rest.
set spare_groups [insert_spares]
keep_spares 0

if {$stitch_scan} {
    unset_dont_touch $divider_net
    stitch_scan_chains
    set_dont_touch $divider_net
    global_placement -timing_driven -routability_driven -incremental -density $place_density
}
foreach inst [spare_instances] {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
unset_dont_touch $divider_net
detailed_placement
improve_placement
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# The stage fails on any of these, once its DEF is written for a look.
set failures [check_untimed $results/check_setup.txt $spare_groups]
count_spares

if {[catch {check_placement -verbose -report_file_name $results/check_placement.txt} message]} {
    lappend failures "illegal placement: $message"
}

# macros: R0 or MX, inside the core, on the site and row grid and the manufacturing grid, apart
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set grid_dbu [expr {round($manufacturing_grid * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
        lappend failures "macro $name is [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu
            || [$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
        lappend failures "macro $name is off the placement or manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name $box
}

# supply pins: every one on a supply net, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $results/power_grid_$net.txt} message]} {
        lappend failures "power grid $net: $message"
    }
}
