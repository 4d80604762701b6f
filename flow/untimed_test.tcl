# the placement's setup check on a copy with one unclocked flop outside the spares

set db [ord::get_db]
set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbp_1] extra_unclocked_flop]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] extra_unclocked_tie]
set net [odb::dbNet_create $block extra_unclocked_net]
[$tie findITerm L_LO] connect $net
[$flop findITerm CLK] connect $net
[$flop findITerm D] connect $net
foreach inst [list $flop $tie] {
    $inst setLocation {*}[[lindex [spare_instances] 0] getLocation]
    $inst setPlacementStatus PLACED
}
global_connect

set found [check_untimed $results/check_setup.txt [count_spares]]
if {[llength $found]} {
    puts "the setup check fails with an unclocked flop outside the spares, as it must: [join $found {; }]"
} else {
    lappend failures "the setup check passed an unclocked flop outside the spares"
}
