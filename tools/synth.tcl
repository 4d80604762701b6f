# synthesis of the chip for gatesyn; settings come from tools.mk through the environment

set top      $env(SYNTH_TOP)
set netlist  $env(SYNTH_NETLIST)
set stages   $env(SYNTH_STAGES)

set_thread_count $env(SYNTH_THREADS)
set_flatten_separator /

# libraries, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_LEFS)

# pad cells are instantiated only, never used as buffers
set_dont_use $env(SYNTH_DONT_USE)

# registers follow the source one to one, so the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in file-list order; a path counts from the project root, else from the list
set list_file $env(SYNTH_FILE_LIST)
set list_dir [file dirname $list_file]
set sources {}
set channel [open $list_file]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {![file exists $line]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $channel
read_rtl -top $top {*}$sources

read_sdc $env(SYNTH_SDC)

# Every pad stays, also one whose core side nothing reads yet (scan_in before stitching).
set_dont_touch [get_cells u_pad_*]

file mkdir $stages
synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
write_cell_counts -netlist $netlist -top $top $env(SYNTH_COUNTS)
