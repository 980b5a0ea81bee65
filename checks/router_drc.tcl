# Router DRC check of lcal
# Seen to fail once: a copy of the router's report holding one violation
# made it exit 1, and a missing report made it exit 1.

# Count the router's violations
# The detailed router writes one "violation type" line for each marker it
# leaves; an empty report means none, a missing one fails.
lassign $argv report
if {$report eq "" || ![file exists $report]} {
    puts "FAIL router report '$report' not found"
    exit 1
}
set markers 0
foreach line [split [read [open $report]] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
if {$markers > 0} {
    puts "FAIL $report: $markers router violations"
    exit 1
}
puts "pass $report: no router violations"
