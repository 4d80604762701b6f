# layout settings by stage; scripts/check_floorplan.py reads these lines too

# kit
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set manufacturing_grid 0.005

# sizing
# The growth from synthesis with scan to the routed cells is the first routed run's.
set target_utilization 0.53
set growth 0.084
set scan_area_per_flop 15.0
set utilization_tolerance 0.02
# the core at RTL freeze, from the first routed run
set frozen_core {1728.48 1727.46}

# die margins
set core_ring_band 70.0
set pad_height 180.0
set pad_width 80.0

# keep-out
set keepout_fraction 0.2

# macro channels
set pin_channel 80.0
set side_channel 40.0
set macro_halo 10.0
set macro_grid_halo 2.0
set row_min_width 30.0

# routing
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set clock_layer_bottom Metal4
set clock_layer_top Metal5

# power grid
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 10.0
set rail_width 0.44
set metal5_strap_width 3.0
set metal5_strap_pitch 113.4
set topmetal1_strap_width 6.0
set topmetal1_strap_pitch 120.0
set macro_strap_pitch 30.0
set rail_via_cuts 4
set rail_stack_pitch 30.0
set rail_stack_clearance 2.0
set frame_strap_width 10.0
set keepout_grid_margin 5.0

# placement
set place_density 0.62
set scan_chains 4
set scan_band_height 30.24

# clock tree
set cts_max_skew 0.3
set cts_cluster_size 8
set trunk_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set falling_edge_reach 150.0

# repair
# Hold repair aims 20 ps over the 0.1 ns that sign-off must keep, and pads no end that
# already meets that.
set setup_margin 0.0
set hold_margin 0.12

# area recovery
set recover_setup_slack 1.0
set recover_hold_slack 0.3
set recover_span 150.0
set recover_loads 4
set max_fanout 8

# global route
set route_adjustment_metal2 0.65
set route_adjustment_metal3 0.5
set route_adjustment_upper 0.15
set route_congestion_iterations 100

# antennas and fill
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
