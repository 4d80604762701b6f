# supply nets, core ring, core grid and the macros' straps

# the pads' rules were made before their ring was joined; this catches later cells
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# core grid: ring fed by the supply pads, Metal1 rails, Metal5 across and TopMetal1 up
define_pdn_grid -name core_grid -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# Half the Metal5 pitch is an odd number of rows, so each strap lies on a rail of its own
# net and leaves the rail vias of the other net free.
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {$metal5_strap_pitch / 2 - $metal5_strap_width / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 2}] -extend_to_core_ring
# The rails run parallel to the Metal5 straps and join the grid at TopMetal1, and at Metal5
# where a strap lies on them. Both via stacks are held to a few cuts along the rail. One
# along the whole overlap with a Metal5 strap would close Metal2 to Metal4 to every vertical
# route across that row, and the full width of a TopMetal1 strap takes nine vertical tracks
# in each of its columns.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_cuts
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns $rail_via_cuts
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The macros' supply pins run upright on Metal4 and the core grid does not reach them,
# so each macro gets its own Metal5 straps across them.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -halo $macro_grid_halo -starts_with POWER \
    -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $metal5_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# The grid trims its straps a little inside an obstruction's edge, so for its own run the
# keep-out is widened by a margin and then set back.
set margin [expr {round($keepout_grid_margin * $dbu)}]
set widened {}
foreach layer {Metal5 TopMetal1 TopMetal2} {
    lappend widened [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu) - $margin}] [expr {round($keepout_y0 * $dbu) - $margin}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
}
pdngen
foreach obstruction $widened {
    odb::dbObstruction_destroy $obstruction
}
