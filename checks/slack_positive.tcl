# Routed slack check of lcal
# Seen to fail once: a copy of a timing summary whose worst setup line was
# set to -1.0 ps made it exit 1.

# Read each timing summary
# Every summary must hold a worst setup and a worst hold line; a missing line
# fails, since a check that cannot read its input must not pass.
set failed 0
foreach file $argv {
    set text [read [open $file]]
    foreach kind {setup hold} {
        if {![regexp "worst $kind slack (\[-0-9.\]+) ps" $text -> slack]} {
            puts "FAIL $file: no worst $kind slack line"
            set failed 1
            continue
        }
        if {$slack < 0} {
            puts "FAIL $file: worst $kind slack $slack ps"
            set failed 1
        } else {
            puts "pass $file: worst $kind slack $slack ps"
        }
    }
}
if {[llength $argv] == 0} {
    puts "FAIL no timing summary given"
    set failed 1
}
exit $failed
