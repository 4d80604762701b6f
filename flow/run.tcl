# one stage of the layout, as make calls it

set flow_dir [file dirname [file normalize [info script]]]
set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set stitch_scan [expr {[info exists ::env(FLOW_STITCH_SCAN)] && $::env(FLOW_STITCH_SCAN)}]
file mkdir $results

source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

set failures {}
switch $stage {
    floorplan {
        source $flow_dir/floorplan.tcl
        source $flow_dir/pads.tcl
        swap_scan_flops
        source $flow_dir/power.tcl
    }
    place {
        source $flow_dir/place.tcl
        set parasitics {estimate_parasitics -placement}
    }
    cts {
        source $flow_dir/clock.tcl
        set parasitics {estimate_parasitics -placement}
    }
    grt {
        source $flow_dir/global_route.tcl
        set parasitics {estimate_parasitics -global_routing}
    }
    route {
        source $flow_dir/route.tcl
        set parasitics {extract_parasitics -for_timing}
    }
    eco {
        source $flow_dir/eco.tcl
        set parasitics {extract_parasitics -for_timing}
    }
    default {
        error "no stage $stage"
    }
}

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v

# timing in the sign-off modes, and the trees
if {$stage ne "floorplan"} {
    report_modes $parasitics $results/timing_modes.txt
}
if {$::clock_tree_built} {
    report_trees $results/clock_trees.txt
}

# A copy for the equivalence check, which holds scan_en at 0 and takes the scan outputs off
# the RTL. Their pads are tied low again, as the RTL ties them, and the lockup latches,
# which only feed scan inputs, are bridged so that every register pairs with the RTL.
if {$stage eq "place"} {
    set latches {}
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            lappend latches $inst
        }
    }
    foreach latch $latches {
        set input [[$latch findITerm D] getNet]
        set output [[$latch findITerm Q] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] ne $latch} {
                $load disconnect
                $load connect $input
            }
        }
        set tie [$block findInst [$latch getName]_tie]
        odb::dbInst_destroy $latch
        odb::dbNet_destroy $output
        if {$tie ne "NULL"} {
            set tie_net [[$tie findITerm L_HI] getNet]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    set tie_low [[ord::get_db] findMaster sg13g2_tielo]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
        set output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
        $output disconnect
        set tie [odb::dbInst_create $block $tie_low scan_out_tie_$chain]
        set net [odb::dbNet_create $block scan_out_tie_$chain]
        [$tie findITerm L_LO] connect $net
        $output connect $net
    }
    write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler*} $results/place_equivalence.v
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
