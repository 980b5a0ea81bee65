# Port slacks of the Liberty view against sign-off

source tests/port_groups.tcl
lassign $argv test_dir signoff_dir layout_def
set tolerance 2.0
set corner_folders {slow SS fast FF}

# Read one table of slacks: {group {side {port slack}}}
proc read_slacks {file} {
    if {![file exists $file]} {
        error "compare_port_slacks: $file is missing"
    }
    set input [open $file]
    set slacks {}
    foreach line [split [read $input] \n] {
        lassign [split $line \t] kind group port side slack
        if {$kind eq "slack"} {
            dict set slacks $group $side $port $slack
        }
    }
    close $input
    return $slacks
}

# Take the worst slack of a port table and its port
proc worst {ports} {
    set worst ""
    dict for {port slack} $ports {
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
        }
    }
    return $worst
}

# Check that sign-off timed the same layout
# The sign-off report holds the hash of the DEF it read.
set input [open $signoff_dir/report.json]
set report [read $input]
close $input
if {![regexp {"[^"]*final\.def": "([0-9a-f]{64})"} $report -> signed_hash]} {
    error "compare_port_slacks: $signoff_dir/report.json names no DEF"
}
set layout_hash [lindex [exec sha256sum $layout_def] 0]
if {$signed_hash ne $layout_hash} {
    error "compare_port_slacks: sign-off in $signoff_dir timed another layout than $layout_def"
}
puts "compare_port_slacks: sign-off run $signoff_dir timed $layout_def (sha256 [string range $layout_hash 0 11])"

# Read sign-off's slack of every port
# Each slack line holds the side, the check, whether the end is a port, the
# slack in ns, the end and the start. Sign-off keeps the worst path of each
# end, so an input whose end has a worse path from elsewhere is missing.
set signed {}
foreach {side corner} $test_sides {
    set file $signoff_dir/timing/func/[dict get $corner_folders $corner]/sta.tsv
    if {![file exists $file]} {
        error "compare_port_slacks: $file is missing"
    }
    set input [open $file]
    foreach line [split [read $input] \n] {
        lassign [split $line \t] kind line_side - at_port slack end start
        if {$kind ne "slack" || $line_side ne $side} {
            continue
        }
        set port [expr {$at_port ? $end : $start}]
        set slack [expr {1000.0 * $slack}]
        if {![dict exists $signed $side $port] || $slack < [dict get $signed $side $port]} {
            dict set signed $side $port $slack
        }
    }
    close $input
}

# Compare each group's worst slack
# Where sign-off misses inputs of a group, the group's figure is the flow's
# own timing of the routed block with the hand-off SPEF. The flow's timer
# counts an output's budget otherwise than sign-off, so an output group
# has no such stand-in.
set failed 0
puts [format "%-10s %-5s %-8s %12s %12s %10s  %s" group check source reference_ps view_ps diff_ps verdict]
foreach {side corner} $test_sides {
    set block [read_slacks $test_dir/block_$corner.tsv]
    set view [read_slacks $test_dir/view_$corner.tsv]
    foreach {group direction patterns} $port_groups {
        set ports [dict get $block $group $side]
        set found {}
        foreach port [dict keys $ports] {
            if {[dict exists $signed $side $port]} {
                dict set found $port [dict get $signed $side $port]
            }
        }
        if {[dict size $found] == [dict size $ports]} {
            lassign [worst $found] reference
            set source signoff
        } elseif {$direction eq "in"} {
            lassign [worst $ports] reference
            set source "flow"
            puts "compare_port_slacks: sign-off gives [dict size $found] of [dict size $ports] $group ports for $side, so the flow's figure stands in"
        } else {
            error "compare_port_slacks: sign-off gives [dict size $found] of [dict size $ports] $group ports for $side"
        }
        lassign [worst [dict get $view $group $side]] figure port
        set difference [expr {$figure - $reference}]
        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
            incr failed
        }
        set check [dict get {max setup min hold} $side]
        puts [format "%-10s %-5s %-8s %12.2f %12.2f %10.2f  %s (%s, %s)" $group $check $source $reference $figure $difference $verdict $corner $port]
    }
}

# Report the verdict
set total [expr {[llength $port_groups] / 3 * [llength $test_sides] / 2}]
puts "liberty-test: [expr {$total - $failed}] passed, $failed failed"
if {$failed} {
    puts "LIBERTY-TEST FAIL: $failed of $total group figures differ from the reference by more than $tolerance ps"
    exit 1
}
puts "LIBERTY-TEST PASS: $total group figures within $tolerance ps"
