# libraries, design and constraints for every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# slow corner for setup, and the fast corner for hold once the tree is built
set corners {slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}}
if {[lsearch {cts grt route eco final finish} $stage] >= 0} {
    lappend corners fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
    define_corners {*}[dict keys $corners]
}
dict for {corner names} $corners {
    lassign $names cells pads memories
    set option [expr {[dict size $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
    read_liberty {*}$option $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
    foreach macro $macro_names {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib
    }
}

if {[info exists ::env(FLOW_INPUT_DB)] && $::env(FLOW_INPUT_DB) ne ""} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macro_names {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design plrx_chip
}

# Stages after the tree read the constraints with their clocks propagated.
set ::clock_tree_built [expr {[lsearch {grt route eco final finish} $stage] >= 0}]
read_sdc -mode flow $::env(FLOW_SDC)

# estimates by the kit's extraction rules, as for the routed design
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# pads are instantiated by hand, never used for repair
set_dont_use sg13g2_IOPad*

# Hold repair. A hook of the layout tool may take its place, so that ends that already meet
# the margin get no padding.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Global-route capacity is cut most on Metal2, whose crowding slows detailed routing most.
# The placer reads the same cuts, so it leaves room for the routes.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 $::route_adjustment_metal2
    set_global_routing_layer_adjustment Metal3 $::route_adjustment_metal3
    set_global_routing_layer_adjustment Metal4-Metal5 $::route_adjustment_upper
}

# clock pins that take the falling edge of their tree: the lockup latches' gates, and the
# inputs of the inverters in front of falling-edge flops
proc falling_edge_sinks {} {
    set sinks {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match scan_lockup_* [$inst getName]] && $master eq "sg13g2_dllrq_1"} {
            lappend sinks [$inst findITerm GATE_N]
        } elseif {[string match sg13g2_sdfrbp* $master]} {
            # The inverter may drive a subtree of its own, so the search climbs the tree's
            # buffers.
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
                lappend sinks [[$driver getInst] findITerm A]
            }
        }
    }
    # an inverter that clocks several flops counts once
    return [lsort -unique $sinks]
}

# The select of the FIFO port A clock mux comes from a register, so the timer also sees the
# clock reach the registers behind the mux as data through the select. While clock arrivals
# are read, the select is held at its functional value.
proc hold_port_a_select {hold} {
    set select [get_pins u_core/u_cap_fifo/u_port_a_clock/u_cell/S]
    if {$hold} {
        set_case_analysis 0 $select
    } else {
        unset_case_analysis $select
    }
}

# distance in microns between two instances' origins
proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latency of a clock at a pin in one scene, counted from the clock's edge at its source: the
# latest arrival of the pin's own edge, the fall at a latch's GATE_N and the rise elsewhere,
# from whichever source edge brings it. A falling source edge leaves half a period late.
proc clock_pin_latency {pin clock scene {pin_edge ""}} {
    if {$pin_edge eq ""} {
        set pin_edge [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "f" : "r"}]
    }
    with_output_to_variable text {
        report_arrival -scene $scene $pin
    }
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latency ""
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source \
                rise_min rise_max fall_min fall_max] && $name eq $clock} {
            set value [expr {$pin_edge eq "r" ? $rise_max : $fall_max}]
            if {$value ne "---"} {
                set latency [expr {$source eq "v" ? $value - $half : $value}]
            }
        }
    }
    return $latency
}

# How far a falling-edge sink at this pin would sit from the registers' rising edge at the
# target time, in the shift scene at the slow corner: by its falling edge alone, or by the
# mean of both edges for a latch.
proc edge_error {pin target both_edges} {
    set fall [clock_pin_latency $pin clk shift_slow f]
    if {$both_edges} {
        set rise [clock_pin_latency $pin clk shift_slow r]
        return [expr {abs(($rise + $fall) / 2.0 - $target)}]
    }
    return [expr {abs($fall - $target)}]
}

# antennas and the router's markers on a routed design
proc route_checks {} {
    set antennas [check_antennas -report_file $::results/antennas.txt]
    if {$antennas > 0} {
        lappend ::failures "$antennas antenna violations (antennas.txt)"
    }
    set markers [detailed_route_num_drvs]
    puts "route: $markers router violations, $antennas antenna violations"
    if {$markers > 0} {
        lappend ::failures "$markers router violations (route_drc.rpt)"
    }
}

# the shift constraints as a second mode, at both corners, once the trees stand
proc add_shift_scenes {} {
    read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
    foreach corner [dict keys $::corners] {
        define_scene shift_$corner -mode shift -liberty [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode [get_name [lindex [get_modes] 0]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    add_shift_scenes
}
