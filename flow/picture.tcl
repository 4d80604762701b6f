# picture of a saved layout, drawn by OpenROAD from its DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    if {[regexp {(2P_512x32|2P_256x32|1P_512x32|1P_512x64)_c2} $lef]} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Names and the grid are left out: at this scale they hide the cells. Wires are drawn only
# for a routed layout.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width $::env(PICTURE_WIDTH) -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Instances/Pin Names} false} -display_option [list {Nets/Signal} $wires] \
    -display_option [list {Nets/Clock} $wires] -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
