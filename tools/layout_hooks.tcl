# laypnr options that OpenROAD lacks, sourced by flow/setup.tcl through FLOW_HOOKS

# Without -hold_missed_only, laypnr's hold repair also pads ends that meet the margin
# narrowly: release 1.2's routed repair put 1,290 buffers on 26 ends that missed.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
