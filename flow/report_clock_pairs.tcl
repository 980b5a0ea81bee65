# Worst slack between each ordered pair of core clocks

source flow/settings.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set database [expr {[info exists ::env(PAIRS_DB)] ? $::env(PAIRS_DB) : "$build_dir/final.odb"}]

# Read one corner alone
# A divided clock's latency mixes corners in a session that holds both.
read_views_corners [list $corner]
read_db $database

# Take the wires from sign-off's extraction when given
# Without it a routed database is extracted here, and a placed one is
# estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
}

# Write one mode's constraints as the timer holds them
# PAIRS_HELD_MODE asks for this alone. The exception table is made from the
# written copy, so that it shows what the timer read from the constraints and
# every file that they source, and not what a scan of their text finds.
if {[info exists ::env(PAIRS_HELD_MODE)]} {
    set mode $::env(PAIRS_HELD_MODE)
    read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
    write_sdc -no_timestamp $report_dir/held_constraints_$mode.sdc
    puts "clock pairs: $mode constraints as held written to $report_dir/held_constraints_$mode.sdc"
    exit
}
read_sdc $func_sdc
set_layout_parasitics
if {[info exists ::env(PAIRS_SPEF)]} {
    read_spef $::env(PAIRS_SPEF)
    set wires "parasitics $::env(PAIRS_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set wires "parasitics extracted by the flow"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

# Read the constraints again over the wires
# Port delays count from the clocks' mean arrival, which the wires move.
read_sdc $func_sdc

# Report the worst path of each pair
# The launching clock is the start point's, the capturing clock the end
# point's; a pair with no timed path reports none.
set clocks {clk_sym clk_half clk_qtr}
set out [open $report_dir/clock_pairs_$corner.tsv w]
puts $out "# $database, $corner corner, func, $wires"
puts $out "launch\tcapture\tsetup_ps\thold_ps"
foreach launch $clocks {
    foreach capture $clocks {
        foreach side {max min} {
            set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $side -group_path_count 1] 0]
            set slack($side) [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
        }
        puts $out "$launch\t$capture\t$slack(max)\t$slack(min)"
    }
}
close $out
puts [read [open $report_dir/clock_pairs_$corner.tsv]]
