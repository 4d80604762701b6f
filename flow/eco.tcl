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

# cells that drive nothing
# Leaf buffers of the tree can lose every sink when the scan moves the lockup latches, and a
# repair can leave a buffer without loads. They serve no function, so they are removed, and
# so is any driver that only they loaded. The nets that fed them are routed again. Spare
# cells drive nothing by design and are kept.
set removed_cells {}
set spares_before [llength [spare_instances]]
set pass_removed 1
while {$pass_removed} {
    set pass_removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] ne "CORE"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
                incr loads [llength [$net getBTerms]]
            }
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        set touched {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched $net
                $iterm disconnect
            }
        }
        lappend removed_cells "[$inst getName] ([$master getName])"
        odb::dbInst_destroy $inst
        foreach net $touched {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } elseif {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set pass_removed 1
    }
}
puts "cells without loads removed: [llength $removed_cells] [join $removed_cells {, }]"
puts "spare cells kept: [llength [spare_instances]] of $spares_before"

# area recovery on the extracted wires, as after the tree
report_recovery before
set names [unneeded_buffers $recover_setup_slack $recover_hold_slack $max_fanout $recover_span]
remove_named_buffers $names $results/removed_buffers.txt
downsize_cells $recover_setup_slack $recover_loads $results/downsized_cells.txt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
report_recovery after
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $results/route_drc.rpt -verbose 1

# trunk column
# The router can take the clk trunk's column for another net and send the trunk round it on
# Metal4 against the layer's direction. Those nets are routed again with the column blocked
# on Metal4, and then the trunk alone, with the column free.
proc trunk_column {block results} {
    write_def $results/trunk_column.def
    set lines [split [exec python3 scripts/trunk_column.py $results/trunk_column.def] "\n"]
    return [lsearch -all -inline -not -exact $lines ""]
}

set findings [trunk_column $block $results]
if {[llength $findings] > 0} {
    puts "trunk column: [join $findings {; }]"
    set metal4 [[[ord::get_db] getTech] findLayer Metal4]
    set reach [expr {round(0.8 * $dbu)}]
    set blockages {}
    set detoured {}
    global_route -start_incremental
    foreach finding $findings {
        lassign $finding kind name column low high
        set net [$block findNet $name]
        if {$kind eq "detour"} {
            lappend detoured $net
            lappend blockages [odb::dbObstruction_create $block $metal4 [expr {$column - $reach}] $low \
                [expr {$column + $reach}] $high]
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/route_drc.rpt -verbose 1

    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    global_route -start_incremental
    foreach net $detoured {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/route_drc.rpt -verbose 1

    set left [trunk_column $block $results]
    if {[llength $left] > 0} {
        error "the clk trunk still leaves its column: [join $left {; }]"
    }
    puts "trunk column: clear"
}

route_checks
