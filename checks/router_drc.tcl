# Router DRC check of lcal
# Seen to fail once: a copy of the router's report holding one violation
# made it exit 1, and a missing report made it exit 1.

# Count the router's violations
# The detailed router writes one "violation type" line for each marker it
# leaves; an empty report means none, a missing one fails. Every stage
# that runs the detailed router names its report here.
set failed 0
if {[llength $argv] == 0} {
    puts "FAIL no router report named"
    exit 1
}
foreach report $argv {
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
