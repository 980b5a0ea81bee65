# Timing of lcal in one mode at one corner

source flow/settings.tcl
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place_detail"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set label [expr {$stage eq "place_detail" && $corner eq "slow" ? $mode : "${stage}_${corner}_$mode"}]

# Read one corner alone
# A divided clock's latency mixes corners in a session that holds both,
# so each corner is timed in a session of its own.
read_views_corners [list $corner]
read_db $build_dir/$stage.odb
if {$stage ni {floorplan scan_swap place_global scan_stitch place_detail}} {
    set ::clock_tree_built 1
}
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_layout_parasitics

# Estimate or extract the wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Read the constraints again over the wires
# Port delays count from the clocks' mean arrival at the registers, taken
# when the constraints are read, and the wires move it.
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Sum the negative slack of one clock's ends
proc total_negative_slack {clock side} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return $total
}

# Report each clock
# Worst and total negative setup and hold slack of the paths that each
# clock captures, with the ten worst paths of each.
set summary [open $report_dir/timing_$label.txt w]
puts $summary "$stage, $mode, $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires"
puts $summary [format "%-10s %12s %12s %12s %12s %10s" clock setup_ps setup_tns_ps hold_ps hold_tns_ps registers]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [all_registers -clock $name -cells]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -path_group $name -group_path_count 1] 0]
        set slack($side) [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
        set tns($side) [format %.1f [total_negative_slack $name $side]]
    }
    puts $summary [format "%-10s %12s %12s %12s %12s %10d" $name $slack(max) $tns(max) $slack(min) $tns(min) [llength $ends]]
    foreach side {max min} {
        set kind [dict get {max setup min hold} $side]
        report_checks -path_delay $side -path_group $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $report_dir/timing_${label}_${name}_$kind.txt
    }
}

# Report the constraints' coverage
puts $summary ""
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $summary
check_setup -verbose > $report_dir/check_setup_$label.txt
puts [read [open $report_dir/timing_$label.txt]]
