# Timing of the ECO's registers

# Read one corner alone
# REPORT_DB names the database, FLOW_CORNER the corner; the func mode's
# constraints are read again over the extracted wires, as the routed
# timing stage does.
source flow/settings.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_views_corners [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $func_sdc

# Report the worst setup and hold path into each changed register's D pin
# ECO_REGISTERS names the file that gives the spare flop's instance.
set channel [open $::env(ECO_REGISTERS)]
set spare_flop [lindex [split [string trim [read $channel]]] 0]
close $channel
foreach register [list u_ctrl/eq_frz_ack u_ctrl/ring_rsp_data\[5\] $spare_flop] {
    set pins [get_pins -quiet "${register}*/D"]
    if {[llength $pins] != 1} {
        error "report_eco_paths: [llength $pins] D pins match $register"
    }
    foreach delay {max min} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay] 0]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "report_eco_paths: %s %s %s slack %.1f ps from %s" $corner $register \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $start]
    }
    report_checks -to $pins -path_delay min_max -format full -digits 1
}
