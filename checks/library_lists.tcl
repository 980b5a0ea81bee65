# Library list check of lcal
# Seen to fail once: with the FF list taken by the release 1.0 pattern,
# which reads SIMPLE_RVT 211120 and 250407, it named 56 cells defined twice
# at FF and exited 1 (run L1).

# Read the arguments
# The word is the Tcl file that defines corner_libraries.
if {[llength $argv] != 1} {
    puts "library_lists: FAIL, expected the library list file, got [llength $argv] words"
    exit 1
}
source [lindex $argv 0]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_libraries [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# List the cells that one library defines
proc library_cells {file} {
    set lines [exec sh -c "zcat -f '$file' | grep -E '^\[\[:space:\]\]*cell\[\[:space:\]\]*\\('"]
    set cells {}
    foreach line [split $lines "\n"] {
        if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            error "library_lists: unread cell line in $file: $line"
        }
        lappend cells $name
    }
    return $cells
}

# Count each cell's definitions in every corner's list
set failed 0
foreach tag {SS TT FF} {
    if {[catch {corner_libraries $platform_dir $tag} libraries]} {
        puts "library_lists: FAIL $tag: $libraries"
        set failed 1
        continue
    }
    set seen [dict create]
    set twice 0
    foreach library [concat $libraries $macro_libraries] {
        foreach cell [library_cells $library] {
            if {[dict exists $seen $cell]} {
                incr twice
                if {$twice <= 5} {
                    puts "library_lists: $tag: $cell in [file tail [dict get $seen $cell]] and [file tail $library]"
                }
            } else {
                dict set seen $cell $library
            }
        }
    }
    set count [expr {[llength $libraries] + [llength $macro_libraries]}]
    if {$twice > 0} {
        puts "library_lists: FAIL $tag: $twice cells defined twice in $count libraries"
        set failed 1
    } else {
        puts "library_lists: pass $tag: [dict size $seen] cells, each defined once, in $count libraries"
    }
}
exit $failed
