# Router DRC check of lcal
# Seen to fail once: a copy of the router's report holding one violation
# made it exit 1, and a missing report made it exit 1. With the reports
# folder holding repair_hold_drc.rpt unnamed, it exited 1 (run L1).

# Read the arguments
# The words are the reports folder, then every DRC report that the flow
# writes there.
if {[llength $argv] < 2} {
    puts "FAIL expected the reports folder and at least one router report"
    exit 1
}
set failed 0
set folder [lindex $argv 0]
set reports [lrange $argv 1 end]

# Find reports that nobody named
# Every DRC report in the folder must be read, so that no stage's
# violation is left for a later stage to hide.
set named [lmap report $reports { file normalize $report }]
foreach report [glob -nocomplain -directory $folder *drc*.rpt] {
    if {[file normalize $report] ni $named} {
        puts "FAIL $report is a DRC report that the check was not given"
        set failed 1
    }
}

# Count the router's violations
# The detailed router writes one "violation type" line for each marker it
# leaves; an empty report means none, a missing one fails.
foreach report $reports {
    if {![file exists $report]} {
        puts "FAIL router report '$report' not found"
        set failed 1
        continue
    }
    set markers 0
    foreach line [split [read [open $report]] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    if {$markers > 0} {
        puts "FAIL $report: $markers router violations"
        set failed 1
    } else {
        puts "pass $report: no router violations"
    }
}
exit $failed
