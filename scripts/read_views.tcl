# Hand-off views read back as an integrator reads them, one step per session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(READ_VIEWS)
set out $::env(READ_OUT)
set step $::env(READ_STEP)
set signoff $::env(READ_SIGNOFF)
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corners {
    slow {slow 1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typical {typ 1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
    fast {fast 1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
set supplies {IOVDD IOVSS VDD VSS}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc result {message} {
    puts "views: $message"
}

# The read-back judges the warnings of a log up to this line, where all reading is done.
proc reads_complete {} {
    puts "-- end of reads"
}

proc setup_findings {label file} {
    check_setup -verbose > $file
    set channel [open $file]
    set findings {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Warning: There (?:are|is) (.*)\.$} $line -> finding]} {
            lappend findings $finding
        }
    }
    close $channel
    result "$label: check_setup [expr {[llength $findings] ? [join $findings {; }] : {clean}}]"
}

# ports of the netlist, written by the netlist step as name and direction
proc netlist_ports {} {
    global out
    set file [open $out/ports.txt]
    set ports [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set ports [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $ports
}

proc compare_ports {view found} {
    set expected [netlist_ports]
    foreach name [dict keys $expected] {
        if {![dict exists $found $name]} {
            fail "$view: port $name of the netlist is missing"
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            fail "$view: $name is [dict get $found $name], the netlist has [dict get $expected $name]"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            fail "$view: pin $name is not a port of the netlist"
        }
    }
}

# The sign-off's port timing of one mode and corner, from its slack table, in which every
# endpoint has its worst slack and that path's start, and every register clock pin its clock
proc signoff_ports {mode corner} {
    global signoff corners
    lassign [dict get $corners $corner] prefix cells
    set path $signoff/timing/$mode/${prefix}_$cells/sta.tsv
    if {![file exists $path]} {
        fail "the sign-off's report $path is missing"
        return {}
    }
    set channel [open $path]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    set clocks [dict create]
    foreach row $rows {
        set fields [split $row \t]
        if {[lindex $fields 0] eq "sink"} {
            dict lappend clocks [file dirname [lindex $fields 2]] [lindex $fields 1]
        }
    }
    set figures [dict create]
    foreach row $rows {
        set fields [split $row \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - min_max role - value endpoint startpoint
        if {[llength $fields] != 7 || ![string is double -strict $value]} {
            fail "$path: line not understood: $row"
            continue
        }
        set check [dict get {max setup min hold} $min_max]
        if {$role in {"output setup" "output hold"}} {
            set keys [list [list $check $endpoint]]
        } elseif {$role in {setup hold recovery removal} && [string first / $startpoint] < 0} {
            set keys {}
            set register [file dirname $endpoint]
            if {[dict exists $clocks $register]} {
                foreach clock [dict get $clocks $register] {
                    lappend keys [list $check $startpoint $clock]
                }
            }
        } else {
            continue
        }
        foreach key $keys {
            if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
                dict set figures $key $value
            }
        }
        if {[llength $keys] && [llength [lindex $keys 0]] == 3} {
            dict lappend figures [list reaches $startpoint] $endpoint
        }
    }

    # worst slack at every endpoint that a port reaches, whatever the path's start
    foreach row $rows {
        set fields [split $row \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - min_max - - value endpoint
        set key [list endpoint [dict get {max setup min hold} $min_max] $endpoint]
        if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
            dict set figures $key $value
        }
    }
    return $figures
}

# clocks of the port delays in a mode's constraints
proc sdc_port_clocks {path} {
    set port_clocks [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} \
                $line -> clock port]} {
            dict set port_clocks $port $clock
        }
    }
    close $channel
    return $port_clocks
}

# Ports that the model comparison leaves out in each mode, with the reason. Every other
# port of the netlist is compared, setup and hold, so each port is compared in one mode at
# least or left out in both.
set left_out {
    func {
        {clk adc_clk spi_sclk} "clock input, the reference of the port checks"
        llr_clk "forwarded clock, the reference of the LLR bus, compared in shift"
        {test_mode scan_en} "held constant in the mode"
        rst_n "asynchronous, only bounded by a maximum delay, with its hold cut in every mode"
        scan_in* "only bounded while the chains are idle, compared in shift"
        {irq scan_out*} "only bounded from their registers, compared in shift"
    }
    shift {
        clk "clock input, the reference of the port checks"
        test_mode "held constant in the mode"
        rst_n "asynchronous, only bounded by a maximum delay, with its hold cut in every mode"
        {adc_clk spi_sclk} "clock input of func, drives nothing in shift"
        {adc_data* spi_mosi spi_cs_n llr_data* llr_valid llr_sos spi_miso} "the model carries its func arcs,\
            compared in func"
    }
}

# ports of the netlist that the mode compares, and a list of the others with their reasons
proc compared_ports {mode} {
    global left_out
    set compared {}
    set reasons [dict create]
    foreach port [lsort [dict keys [netlist_ports]]] {
        set reason ""
        foreach {patterns text} [dict get $left_out $mode] {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set reason $text
                }
            }
        }
        if {$reason eq ""} {
            lappend compared $port
        } else {
            dict lappend reasons $reason $port
        }
    }
    return [list $compared $reasons]
}

# Worst setup and hold slack at each of the ports, as {check port} at an output and
# {check port clock} at an input, against the clock of the port's delay
proc port_slacks {label ports port_clocks} {
    set directions [netlist_ports]
    set slacks [dict create]
    foreach port $ports {
        if {![dict exists $port_clocks $port]} {
            fail "$label: $port has no port delay in the mode"
            continue
        }
        set clock [dict get $port_clocks $port]
        foreach check {setup hold} min_max {max min} {
            if {[dict get $directions $port] eq "output"} {
                set key [list $check $port]
                set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max]
            } else {
                set key [list $check $port $clock]
                set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max]
            }
            if {![llength $ends]} {
                fail "$label: no path times $check at $port"
                continue
            }
            dict set slacks $key [expr {[[lindex $ends 0] slack] * 1e9}]
        }
    }
    return $slacks
}

proc write_port_slacks {path slacks} {
    set channel [open $path w]
    dict for {key slack} $slacks {
        puts $channel "[join $key \t]\t[format %.4f $slack]"
    }
    close $channel
}

proc read_port_slacks {label path} {
    if {![file exists $path]} {
        fail "$label: $path is missing"
        return {}
    }
    set slacks [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        set slack [lindex $fields end]
        if {[llength $fields] ni {3 4} || ![string is double -strict $slack]} {
            fail "$label: $path: line not understood: $line"
            continue
        }
        dict set slacks [lrange $fields 0 end-1] $slack
    }
    close $channel
    return $slacks
}

# Port slacks of this session against a reference, port by port, within the tolerance
# With the sign-off as the reference, an input whose endpoints all have a worse path from
# inside the chip has no figure there, and is listed against the worst of those paths.
proc compare_port_slacks {label slacks reference name tolerance file} {
    set compared 0
    set worst [dict create setup 0.0 hold 0.0]
    set worst_at [dict create setup "" hold ""]
    dict for {key slack} $slacks {
        lassign $key check port
        if {![dict exists $reference $key]} {
            set inside {}
            set reaches [list reaches $port]
            if {[dict exists $reference $reaches]} {
                foreach endpoint [lsort -unique [dict get $reference $reaches]] {
                    if {[dict exists $reference [list endpoint $check $endpoint]]} {
                        lappend inside [dict get $reference [list endpoint $check $endpoint]]
                    }
                }
            }
            if {![llength $inside] || [llength $inside] != [llength [lsort -unique [dict get $reference $reaches]]]} {
                fail "$label: $name gives no $check slack at $port"
            } else {
                puts $file [format "%-14s %-5s %8.3f ns  %s none, its endpoints' worst paths start inside,\
                    at least %.3f ns  (not judged)" $port $check $slack $name [tcl::mathfunc::min {*}$inside]]
            }
            continue
        }
        set other [dict get $reference $key]
        set difference [expr {$slack - $other}]
        puts $file [format "%-14s %-5s %8.3f ns  %s %8.3f ns  difference %7.3f ns" $port $check \
            $slack $name $other $difference]
        incr compared
        if {abs($difference) > abs([dict get $worst $check])} {
            dict set worst $check $difference
            dict set worst_at $check $port
        }
        if {abs($difference) > $tolerance} {
            fail "$label: $port $check slack [format %.3f $slack] ns, $name [format %.3f $other] ns"
        }
    }
    result "$label: $compared port checks against $name, largest difference in setup\
        [format %.3f [dict get $worst setup]] ns ([dict get $worst_at setup]), in hold\
        [format %.3f [dict get $worst hold]] ns ([dict get $worst_at hold]), tolerance $tolerance ns"
}

proc read_kit_libs {corner {cell_libs ""}} {
    global kit corners macro_names
    lassign [dict get $corners $corner] prefix cells pads memories
    if {$cell_libs eq ""} {
        set cell_libs $kit/sg13g2_stdcell/lib
    }
    read_liberty $cell_libs/sg13g2_stdcell_${prefix}_$cells.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_${prefix}_$pads.lib
    foreach macro $macro_names {
        read_liberty $kit/sg13g2_sram/lib/${macro}_${prefix}_$memories.lib
    }
}

# netlist in OpenROAD, with the kit's LEF and slow Liberty, and the netlist with supplies
if {$step in {netlist pg}} {
    set netlist [dict get {netlist plrx_chip.v pg plrx_chip.pg.v} $step]

    # The kit's Liberty gives the fill cells and the antenna diode no supply pins, so the
    # netlist with supplies is linked against the LEF alone.
    if {$step eq "pg"} {
        suppress_message ORD 2011
    } else {
        read_kit_libs slow
    }
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macro_names {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $views/netlist/$netlist
    link_design plrx_chip
    reads_complete

    set block [ord::get_db_block]
    set kinds [dict create SRAM 0 pad 0 physical 0 logic 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
            dict incr kinds SRAM
        } elseif {[string match sg13g2_IOPad* $master]} {
            dict incr kinds pad
        } elseif {[regexp {^sg13g2_(fill_|antenna|Corner|Filler)} $master]} {
            dict incr kinds physical
        } else {
            dict incr kinds logic
        }
    }
    set counts "[llength [$block getInsts]] instances ([dict get $kinds logic] logic,\
        [dict get $kinds SRAM] SRAM, [dict get $kinds pad] pads, [dict get $kinds physical] fill,\
        antenna and pad ring)"
    result "$netlist: $counts, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
    if {[dict get $kinds SRAM] != 8} {
        fail "$netlist: [dict get $kinds SRAM] SRAM instances, the chip has 8"
    }

    # The netlist with supplies must hold the same instances and add the four supply ports.
    if {$step eq "pg"} {
        set file [open $out/instances.txt]
        set plain [string trim [read $file]]
        close $file
        if {$counts ne $plain} {
            fail "$netlist: $counts, plrx_chip.v has $plain"
        }
        foreach name $supplies {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fail "$netlist: no supply port $name"
            } else {
                set net [$bterm getNet]
                result "$netlist: $name [string tolower [$bterm getIoType]],\
                    [llength [$net getITerms]] pins on its net"
            }
        }
        exit $failures
    }
    set file [open $out/instances.txt w]
    puts $file $counts
    close $file

    # port list and a board-level wrapper for the abstract and the timing model
    set ports [dict create]
    set buses [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        dict set ports $name $direction
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set file [open $out/ports.txt w]
    foreach name [lsort [dict keys $ports]] {
        puts $file "$name [dict get $ports $name]"
    }
    close $file

    set declarations {}
    set connections {}
    foreach name [lsort [dict keys $buses]] {
        set bits [dict get $buses $name]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "    [dict get $directions $name] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set file [open $out/plrx_board.v w]
    puts $file "module plrx_board ([join [lsort [dict keys $buses]] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    plrx_chip u_chip (\n[join $connections ,\n]\n    );"
    puts $file "endmodule"
    close $file
}

# abstract in OpenROAD, with the kit's technology and cells, the chip's slow Liberty and the
# wrapper
if {$step eq "abstract"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $views/lef/plrx_chip.lef
    read_liberty $views/lib/plrx_chip_slow.lib

    set master [[ord::get_db] findMaster plrx_chip]
    if {$master eq "NULL"} {
        fail "abstract: no macro plrx_chip in the LEF"
        exit 1
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    lassign [$master getOrigin] origin_x origin_y
    set left [expr {-[ord::dbu_to_microns $origin_x]}]
    set bottom [expr {-[ord::dbu_to_microns $origin_y]}]
    result "abstract: plrx_chip [$master getType], $width by $height um from ($left, $bottom),\
        [llength [$master getMTerms]] pins"

    # outline over the seal ring, and every pin on its own bond pads' metal alone
    set channel [open $out/bond_pads.txt]
    set pad_boxes [dict create]
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "chip"} {
            set chip [lrange $line 1 4]
        } else {
            dict lappend pad_boxes [lindex $line 1] [lmap value [lrange $line 3 6] {ord::microns_to_dbu $value}]
        }
    }
    close $channel
    set outline [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    foreach value $outline expected $chip {
        if {abs($value - $expected) > 0.001} {
            fail "abstract: outline $outline um, the bond pad record's chip box is $chip"
            break
        }
    }
    set on_pads 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set expected {}
        if {[dict exists $pad_boxes $name]} {
            foreach box [dict get $pad_boxes $name] {
                lappend expected [list TopMetal2 {*}$box]
            }
        }
        if {![llength $expected] || [lsort $boxes] ne [lsort $expected]} {
            fail "abstract: pin $name has shapes {$boxes}, its bond pads {$expected}"
        } else {
            incr on_pads [llength $expected]
        }
    }
    result "abstract: every pin on its bond pads, $on_pads pads on TopMetal2, chip box $chip um"

    set pins [dict create]
    set pin_layers [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set use [$mterm getSigType]
        if {$name in $supplies} {
            set shapes [llength [$mterm getMPins]]
            result "abstract: supply $name $use, [string tolower [$mterm getIoType]], $shapes ports"
            if {$use ni {POWER GROUND}} {
                fail "abstract: supply $name has use $use"
            }
            continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
        if {![llength [$mterm getMPins]]} {
            fail "abstract: pin $name has no shape"
        }
    }
    foreach name $supplies {
        if {[$master findMTerm $name] eq "NULL"} {
            fail "abstract: supply $name is missing"
        }
    }
    result "abstract: [dict size $pins] signal pins, shapes on [dict keys $pin_layers]"
    compare_ports abstract $pins

    # The bond pads are reached from above, so no obstruction on their layer may cover them.
    set blocked [dict create]
    set covered 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr blocked $layer
        if {$layer ne "TopMetal2"} {
            continue
        }
        dict for {name boxes} $pad_boxes {
            foreach pad $boxes {
                lassign $pad x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    incr covered
                }
            }
        }
    }
    result "abstract: obstructions on [llength [dict keys $blocked]] layers ([dict keys $blocked]),\
        $covered over a bond pad"
    if {$covered} {
        fail "abstract: $covered obstructions on TopMetal2 cover a bond pad"
    }

    read_verilog $out/plrx_board.v
    link_design plrx_board
    set inst [[ord::get_db_block] findInst u_chip]
    set open {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni $supplies && [$iterm getNet] eq "NULL"} {
            lappend open $name
        }
    }
    reads_complete
    result "abstract: wrapper linked, u_chip has [llength [$inst getITerms]] pins, [llength $open] open"
    if {[llength $open]} {
        fail "abstract: open pins of u_chip in the wrapper: $open"
    }
}

# timing model in OpenSTA, placed in the wrapper with the mode's constraints at its pins
if {$step eq "model"} {
    set corner $::env(READ_CORNER)
    set mode $::env(READ_MODE)
    set label "model $corner $mode"
    read_liberty $views/lib/plrx_chip_$corner.lib
    set cell [get_lib_cells -quiet plrx_chip_$corner/plrx_chip]
    if {![llength $cell]} {
        fail "model $corner: no cell plrx_chip in library plrx_chip_$corner"
        exit 1
    }

    set pins [dict create]
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_name $port]
        if {$name ni $supplies && ![$port is_bus]} {
            dict set pins $name [get_property $port direction]
        }
    }
    compare_ports "model $corner" $pins

    # arcs by role, and the pins that none reaches
    # OpenSTA warns on every timing group whose related pin is an output. Only the LLR bus
    # may have one, from the forwarded clock.
    set roles [dict create]
    set timed {}
    foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
        dict incr roles [$arc role]
        set to [get_name [$arc to]]
        lappend timed $to
        set from [$arc from]
        if {$from ne "NULL" && [dict get $pins [get_name $from]] eq "output"
                && ([get_name $from] ne "llr_clk" || ![regexp {^llr_(data\[[0-7]\]|valid|sos)$} $to])} {
            fail "model $corner: arc from the output [get_name $from] to $to"
        }
    }
    set untimed {}
    foreach name [lsort [dict keys $pins]] {
        if {$name ni $timed} {
            lappend untimed $name
        }
    }
    set counts {}
    dict for {role count} $roles {
        lappend counts "$count $role"
    }

    # supplies as pg_pins, and the area of the abstract's outline
    set channel [open $views/lib/plrx_chip_$corner.lib]
    set text [read $channel]
    close $channel
    foreach name $supplies {
        set type [expr {[string match *VDD $name] ? "primary_power" : "primary_ground"}]
        if {![regexp "pg_pin\\(\"?$name\"?\\) \{\\s*pg_type : $type;" $text]} {
            fail "model $corner: supply $name is no $type pg_pin"
        }
    }
    set channel [open $views/lef/plrx_chip.lef]
    set lef [read $channel]
    close $channel
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
        fail "model $corner: the abstract has no SIZE"
        set width 0
        set height 0
    }
    set area [get_property $cell area]
    if {abs($area - $width * $height) > 1.0} {
        fail "model $corner: area $area um2, the abstract's outline $width by $height um"
    }
    if {$mode eq "func"} {
        result "model $corner: [llength [lindex [get_timing_edges -of_objects $cell] 0]] arcs\
            ([join $counts {, }])"
        result "model $corner: pins without an arc: $untimed"
        result "model $corner: supplies $supplies as pg_pins, area [format %.0f $area] um2"
    }

    # The mode's constraints at the chip's pins only. Commands on the chip's cells and pins,
    # and on clocks generated inside it, have nothing to bind to in the model. A clock
    # forwarded at an output is created on the chip's pin, where the model's arcs count
    # from it, and not on the board's net behind it.
    lassign [dict get $corners $corner] prefix cells
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${prefix}_$cells.lib
    read_verilog $out/plrx_board.v
    link_design plrx_board
    set file [open $views/sdc/plrx_chip_$mode.sdc]
    set internal {}
    set port_clocks [dict create]
    set command ""
    set kept 0
    set dropped 0
    foreach line [split [read $file] \n] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        if {[regexp {^\s*create_generated_clock .*-name (\S+) .*get_pins} $command -> name]} {
            lappend internal $name
        }
        if {[regexp {^\s*create_generated_clock .*\[get_ports \{(\S+)\}\]\s*$} $command -> name]
                && [dict get [netlist_ports] $name] eq "output"} {
            regsub {\[get_ports \{(\S+)\}\]\s*$} $command {[get_pins {u_chip/\1}]} command
        }
        if {[regexp {^\s*set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} \
                $command -> clock name]} {
            dict set port_clocks $name $clock
        }
        set inside [regexp {get_pins|get_cells|current_design} $command]
        if {[string first "get_pins \{u_chip/" $command] >= 0} {
            set inside 0
        }
        foreach name $internal {
            if {[regexp "(^|\[\\s\{\])${name}(\[\\s\}\]|$)" $command]} {
                set inside 1
            }
        }
        if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
            if {$inside} {
                incr dropped
            } else {
                incr kept
                eval $command
            }
        }
        set command ""
    }
    close $file

    # The measured arcs already carry the chip's derates, so the board's are kept off them.
    set_timing_derate -cell_delay -early 1.0 [get_cells u_chip]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_chip]
    reads_complete
    result "$label: $kept commands at the pins applied, $dropped on the inside left out"
    setup_findings $label $out/model_${corner}_$mode.setup.txt
    report_checks -path_delay min_max -format end -group_path_count 3 > $out/model_${corner}_$mode.checks.txt
    result "$label: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
        hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"

    # The model against the flat timing of the netlist and parasitics that the timing step
    # wrote. The tolerance covers the input checks, which read a few tens of ps pessimistic
    # in the model, because the board's driving cells, counted into the checks and added by
    # the board again, do not cancel exactly.
    set flat [read_port_slacks $label $out/timing_${corner}_$mode.ports.tsv]
    lassign [compared_ports $mode] ports reasons
    set slacks [port_slacks $label $ports $port_clocks]
    set file [open $out/model_${corner}_$mode.ports.txt w]
    compare_port_slacks $label $slacks $flat "the netlist" 0.1 $file

    # Every figure of the netlist must be in the model too, and the model's hold slack must
    # never be larger than the netlist's, beyond the rounding of the written figures.
    set later 0
    dict for {key other} $flat {
        lassign $key check port
        if {![dict exists $slacks $key]} {
            fail "$label: the model gives no $check slack at $port, the netlist [format %.3f $other] ns"
        } elseif {$check eq "hold" && [dict get $slacks $key] > $other + 0.0001} {
            fail "$label: $port hold slack [format %.4f [dict get $slacks $key]] ns, later than the\
                netlist's [format %.4f $other] ns"
            incr later
        }
    }
    dict for {reason names} $reasons {
        puts $file "left out: [join $names {, }] ($reason)"
    }
    close $file
    result "$label: [llength $ports] ports compared, $later with a model hold later than the netlist's"
    dict for {reason names} $reasons {
        result "$label: left out [join $names {, }] ($reason)"
    }
}

# netlist, parasitics and the mode's constraints in OpenSTA, also with the mode's source files
# to show that the written constraints time the same
# The views time the cells with the kit's Liberty, and the sign-off with the flow platform's
# copy, an older revision. On the slow corner's small cells the two differ by up to 3.5%,
# 0.17 ns on the 15 ns path from scan_en to scan_out[1]. The revision step therefore times
# the views with the sign-off's copy and compares that with the sign-off, where only the
# extraction differs. The views' slow and fast parasitics are the kit's extraction scaled
# by 1.11 and 0.89, and the sign-off extracts its own.
if {$step in {timing source revision}} {
    set corner $::env(READ_CORNER)
    set mode $::env(READ_MODE)
    set constraints [dict get [list timing sdc/plrx_chip_$mode.sdc source sdc/source/$mode.sdc \
        revision sdc/plrx_chip_$mode.sdc] $step]
    if {$step eq "revision"} {
        read_kit_libs $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    } else {
        read_kit_libs $corner
    }
    read_verilog $views/netlist/plrx_chip.v
    link_design plrx_chip
    read_sdc $views/$constraints
    # propagated as in the written constraints
    if {$step eq "source"} {
        set_propagated_clock [all_clocks]
    }
    read_spef $views/spef/plrx_chip_$corner.spef
    report_parasitic_annotation -report_unannotated > $out/${step}_${corner}_$mode.annotation.txt
    reads_complete

    # drivers without parasitics, by kind
    set channel [open $out/${step}_${corner}_$mode.annotation.txt]
    set report [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
        fail "$step $corner $mode: the parasitic annotation report was not understood"
        set unannotated ?
        set partial ?
    }
    set kinds [dict create port 0 pad 0 cell 0]
    foreach line [split $report \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} {
            continue
        }
        dict incr kinds [expr {[string first / $driver] < 0 ? "port" :\
            [string match u_pad_*/pad $driver] ? "pad" : "cell"}]
    }
    set clocks [llength [get_clocks *]]
    result "$step $corner $mode: [file tail $constraints], $clocks clock[expr {$clocks == 1 ? "" : "s"}],\
        drivers without parasitics $unannotated ([dict get $kinds port] input ports, [dict get $kinds pad]\
        output pads, [dict get $kinds cell] cells), partly without $partial"
    setup_findings "$step $corner $mode" $out/${step}_${corner}_$mode.setup.txt
    report_checks -path_delay max -format end -group_path_count 3 > $out/${step}_${corner}_$mode.checks.txt
    report_checks -path_delay min -format end -group_path_count 3 >> $out/${step}_${corner}_$mode.checks.txt
    result "$step $corner $mode: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns\
        TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold WNS\
        [sta::format_time [sta::worst_slack_cmd min] 3] ns TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"

    # port slacks for the model step, and at the sign-off's revision against the sign-off
    # The sign-off's slack table gives the ports with a port delay, and in shift only the
    # scan outputs are compared with it.
    set label "$step $corner $mode"
    set port_clocks [sdc_port_clocks $views/$constraints]
    if {$mode in {func shift} && $step eq "timing"} {
        set slacks [port_slacks $label [lindex [compared_ports $mode] 0] $port_clocks]
        write_port_slacks $out/timing_${corner}_$mode.ports.tsv $slacks
    }
    if {$mode in {func shift} && $step eq "revision" && $signoff eq "none"} {
        result "$label: not compared with a sign-off run"
    } elseif {$mode in {func shift} && $step eq "revision"} {
        set ports [dict keys $port_clocks]
        if {$mode eq "shift"} {
            set ports [lsearch -all -inline -glob $ports scan_out*]
        }
        set file [open $out/revision_${corner}_$mode.ports.txt w]
        compare_port_slacks $label [port_slacks $label $ports $port_clocks] [signoff_ports $mode $corner] \
            "the sign-off" 0.1 $file
        close $file
    }
}

if {$failures} {
    puts "views: $step: $failures failures"
    exit 1
}
