# Placed timing of lcal at the slow corner

source flow/settings.tcl
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_views
read_db $build_dir/place_detail.odb
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_layout_parasitics
estimate_parasitics -placement

# Report each clock
# Setup and hold slack of the paths that each clock captures, with the ten
# worst paths of each.
set summary [open $report_dir/timing_$mode.txt w]
puts $summary [format "%-10s %12s %12s %10s" clock setup_ps hold_ps registers]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [all_registers -clock $name -cells]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -path_group $name -group_path_count 1] 0]
        set slack($side) [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    }
    puts $summary [format "%-10s %12s %12s %10d" $name $slack(max) $slack(min) [llength $ends]]
    foreach side {max min} {
        set label [dict get {max setup min hold} $side]
        report_checks -path_delay $side -path_group $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $report_dir/timing_${mode}_${name}_$label.txt
    }
}

# Report the constraints' coverage
puts $summary ""
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $summary
check_setup -verbose > $report_dir/check_setup_$mode.txt
puts [read [open $report_dir/timing_$mode.txt]]
