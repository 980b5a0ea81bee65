# Views of two releases alike but for timing figures
# Seen to fail once: a copy of the release 1.1 views with a line added to
# the LEF and one pin's direction changed in a Liberty model made it exit 1.
# Copies of the release 2.1 views with one rectangle of VDD moved by 1 nm,
# and with the pin eq_frz_ack taken out of the LEF, each made it exit 1.

# Read the arguments
# The words are the two view folders. The LEF and the SDC files must be
# equal; each Liberty model must have the same text once its numbers are
# taken out. The change of the cell area and the largest change of any
# other number are reported.
lassign $argv first_dir second_dir
set failed 0

# Read a file whole
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Split a LEF into its pins and the rest
# The layout tool writes pins in the order of the database's terminals; a
# database read back from DEF (the release 2.1 ECO) lists the supply pins
# first, so pins are compared by name and the rest line by line.
proc lef_parts {text} {
    set pins [dict create]
    set rest {}
    set name {}
    foreach line [split $text \n] {
        if {$name eq {} && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
            set block [list $line]
            continue
        }
        if {$name ne {}} {
            lappend block $line
            if {[string trim $line] eq "END $name"} {
                dict set pins $name [join $block \n]
                set name {}
            }
            continue
        }
        lappend rest $line
    }
    if {$name ne {}} {
        dict set pins $name "UNENDED [join $block \n]"
    }
    return [list [join $rest \n] $pins]
}

# Compare the abstracts
# Each pin's block must be equal, and so must the text around the pins.
foreach dir [list $first_dir $second_dir] {
    if {![file exists $dir/lcal.lef]} {
        puts "FAIL $dir/lcal.lef not found"
        exit 1
    }
}
lassign [lef_parts [read_file $first_dir/lcal.lef]] first_rest first_pins
lassign [lef_parts [read_file $second_dir/lcal.lef]] second_rest second_pins
set pin_faults 0
foreach name [lsort -unique [concat [dict keys $first_pins] [dict keys $second_pins]]] {
    if {![dict exists $first_pins $name] || ![dict exists $second_pins $name]} {
        puts "FAIL lcal.lef: pin $name is in one abstract only"
        incr pin_faults
    } elseif {[dict get $first_pins $name] ne [dict get $second_pins $name]} {
        puts "FAIL lcal.lef: pin $name differs"
        incr pin_faults
    }
}
if {$first_rest ne $second_rest} {
    puts "FAIL lcal.lef: the text outside the pins differs"
    incr pin_faults
}
if {$pin_faults > 0} {
    set failed 1
} elseif {[read_file $first_dir/lcal.lef] eq [read_file $second_dir/lcal.lef]} {
    puts "pass lcal.lef: equal"
} else {
    puts "pass lcal.lef: [dict size $first_pins] pins equal, in another order"
}

# Compare the files that must be equal
foreach name {lcal_func.sdc lcal_shift.sdc lcal_func_model.sdc lcal_shift_model.sdc} {
    foreach dir [list $first_dir $second_dir] {
        if {![file exists $dir/$name]} {
            puts "FAIL $dir/$name not found"
            exit 1
        }
    }
    if {[read_file $first_dir/$name] eq [read_file $second_dir/$name]} {
        puts "pass $name: equal"
    } else {
        puts "FAIL $name: differs"
        set failed 1
    }
}

# Compare the Liberty models line by line
# A number is a run of digits with an optional sign, point and exponent.
set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
foreach path [lsort [glob -nocomplain $first_dir/lcal_*.lib]] {
    set name [file tail $path]
    if {![file exists $second_dir/$name]} {
        puts "FAIL $second_dir/$name not found"
        set failed 1
        continue
    }
    set first_lines [split [read_file $path] \n]
    set second_lines [split [read_file $second_dir/$name] \n]
    if {[llength $first_lines] != [llength $second_lines]} {
        puts "FAIL $name: [llength $first_lines] against [llength $second_lines] lines"
        set failed 1
        continue
    }
    set changed_lines 0
    set text_changes 0
    set largest 0.0
    set area_change 0.0
    foreach first $first_lines second $second_lines {
        if {$first eq $second} {
            continue
        }
        incr changed_lines
        if {[regsub -all -- $number $first #] ne [regsub -all -- $number $second #]} {
            incr text_changes
            continue
        }
        foreach a [regexp -all -inline -- $number $first] b [regexp -all -inline -- $number $second] {
            if {[string is double -strict $a] && [string is double -strict $b]} {
                set change [expr {abs($a - $b)}]
                if {[regexp {^\s*area\s*:} $first]} {
                    set area_change [expr {$b - $a}]
                } elseif {$change > $largest} {
                    set largest $change
                }
            }
        }
    }
    if {$text_changes > 0} {
        puts "FAIL $name: $text_changes lines differ in more than their numbers"
        set failed 1
    } else {
        puts [format "pass %s: same text, %d lines with other numbers, largest change %.3g (time unit of the file), area %+.3f um2" \
            $name $changed_lines $largest $area_change]
    }
}
exit $failed
