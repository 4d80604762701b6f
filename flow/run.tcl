# one stage of the layout, as make calls it

set flow_dir [file dirname [file normalize [info script]]]
set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set stitch_scan [expr {[info exists ::env(FLOW_STITCH_SCAN)] && $::env(FLOW_STITCH_SCAN)}]
file mkdir $results

source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/recover.tcl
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
    untimed_test {
        source $flow_dir/untimed_test.tcl
        set parasitics {estimate_parasitics -placement}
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
if {$stage eq "place"} {
    report_unit_paths u_core/u_tone_pass $results/tone_pass_paths.txt
}
if {$::clock_tree_built} {
    report_trees $results/clock_trees.txt
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
