# Slack and exception tables for the documents
# Seen to fail once each, with exit 1 (runs/t1_tables.rst): func constraints
# without the comment above the clk_ring hold false path; shift constraints
# with a set_multicycle_path whose comment held no enable: word; func
# constraints that source a file holding a false path without a comment; a
# false path to a pin that the layout lacks, which the timer drops; a false
# path in a branch that the timer skips on the routed layout; and the timer's
# copy of constraints with that sourced false path, read beside constraints
# without it.

# Read the arguments
# The words are the slow, typical and fast corners' pair reports, the func
# constraints and the timer's copy of them as held, the same two of shift,
# and the output file.
if {[llength $argv] != 8} {
    error "slack table: expected SLOW_TSV TYPICAL_TSV FAST_TSV FUNC_SDC FUNC_HELD_SDC SHIFT_SDC SHIFT_HELD_SDC OUTPUT, got [llength $argv] words"
}
lassign $argv slow_report typical_report fast_report func_sdc func_held shift_sdc shift_held output
set corners [list slow SS $slow_report typical TT $typical_report fast FF $fast_report]

# Read one pair report
# The first line names the database, corner, mode and wires; every line past
# the column heads holds launch, capture, setup and hold slack.
proc read_pairs {file corner} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![regexp {^# (.+), (\S+) corner, (\S+), (.+)$} [lindex $lines 0] -> database read_corner mode wires]} {
        error "slack table: unread header in $file: [lindex $lines 0]"
    }
    if {$read_corner ne $corner || $mode ne "func"} {
        error "slack table: $file holds the $read_corner corner in $mode, not $corner in func"
    }
    set pairs {}
    foreach line [lrange $lines 2 end] {
        lassign [split $line "\t"] launch capture setup hold
        if {$setup eq "" || $hold eq ""} {
            error "slack table: unread line in $file: $line"
        }
        dict set pairs "$launch $capture" [list $setup $hold]
    }
    if {[dict size $pairs] != 9} {
        error "slack table: $file holds [dict size $pairs] of 9 clock pairs"
    }
    return [list $database $wires $pairs]
}

# Name the commit of the layout's inputs
# make rebuilds the layout whenever an input's content changes, so the
# checkout's commit names the layout while those inputs are unchanged.
proc layout_commit {} {
    if {[catch {exec git rev-parse --short=12 HEAD} commit]} {
        return "no commit available (not read from git)"
    }
    set changed [exec git status --porcelain -- rtl constraints tools flow \
        :!flow/flow.mk :!flow/write_slack_table.tcl :!flow/report_clock_pairs.tcl]
    if {$changed eq ""} {
        return "commit $commit, with no uncommitted change to the layout's inputs"
    }
    set files [lmap line [split $changed "\n"] { string range $line 3 end }]
    return "commit $commit, with uncommitted changes to [join $files {, }]"
}

# Commands that sign-off counts as timing exceptions
# Clock commands count only where they name an inner pin.
set exception_commands {
    set_case_analysis set_false_path set_multicycle_path set_max_delay
    set_min_delay set_disable_timing set_clock_groups set_clock_sense
    create_clock create_generated_clock
}
set value_options {
    -from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to
    -fall_through -group -name -source -edges -edge_shift -divide_by
    -multiply_by -master_clock -period -waveform -comment -clocks -pins
}
set flag_options {
    -setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path
    -asynchronous -logically_exclusive -physically_exclusive -allow_paths
    -add -invert -combinational -positive -negative -stop_propagation
}
set object_options {-from -to -through -rise_from -rise_to -rise_through
    -fall_from -fall_to -fall_through -group -source -master_clock -clocks -pins}

# Make an interpreter that evaluates the words of a command
# Object queries return kind:name tokens and nothing else is defined, so a
# word that needs the design or an unknown command fails to evaluate.
proc new_evaluator {} {
    set evaluator [interp create -safe]
    foreach kind {clocks ports pins cells nets lib_cells} {
        $evaluator alias get_$kind query_objects $kind
    }
    return $evaluator
}
proc query_objects {kind args} {
    set patterns [lindex $args end]
    foreach option [lrange $args 0 end-1] {
        if {$option ne "-quiet"} {
            error "get_$kind with option $option"
        }
    }
    return [lmap pattern $patterns { string cat $kind : [string map {\\/ /} $pattern] }]
}

# Evaluate one word as Tcl would substitute it
proc evaluate_word {evaluator word} {
    return [lindex [$evaluator eval "list $word"] 0]
}

# Flatten nested lists of object tokens
proc flatten_objects {value} {
    set tokens {}
    foreach item $value {
        if {[llength $item] > 1} {
            lappend tokens {*}[flatten_objects $item]
        } elseif {[regexp {^\w+:} $item]} {
            lappend tokens $item
        } else {
            error "unread object $item"
        }
    }
    return $tokens
}

# Write a value in one form
# The timer writes 677.5 as 677.5000; a list is braced.
proc normal_value {value} {
    if {[string is double -strict $value]} {
        return [format %.6g $value]
    }
    if {[llength $value] > 1} {
        return "{[join $value { }]}"
    }
    return $value
}

# Write a command without its objects
proc command_text {row} {
    return [join [concat [dict get $row command] [dict get $row options] [dict get $row numbers]] " "]
}

# Tell a comment line
proc is_comment {line} {
    return [string match "#*" [string trim $line]]
}

# Join a comment block's lines into one text
# A short first line without a full stop is the block's heading, and is
# closed with one so that it reads apart from the sentences below it.
proc comment_text {lines first last} {
    set words {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend words [string trim [string trimleft [string trim [lindex $lines $index]] "#"]]
    }
    set heading [lindex $words 0]
    if {$last > $first && [string length $heading] < 60 && ![regexp {[.,;:)]$} $heading]} {
        lset words 0 "$heading."
    }
    return [join $words " "]
}

# Find the comment block that ends right above a line
# Returns the first and last line index, or nothing.
proc comment_above {lines index} {
    set last [expr {$index - 1}]
    set first $index
    while {$first > 0 && [is_comment [lindex $lines [expr {$first - 1}]]]} {
        incr first -1
    }
    if {$first > $last} {
        return {}
    }
    return [list $first $last]
}

# Find the comment block right after a command
# A block that leads into the next command is that command's own, so only a
# block that ends at a blank line or at the end of the file counts.
proc comment_after {lines index} {
    set first [expr {$index + 1}]
    set last $index
    while {$last + 1 < [llength $lines] && [is_comment [lindex $lines [expr {$last + 1}]]]} {
        incr last
    }
    if {$last < $first} {
        return {}
    }
    set next [lindex $lines [expr {$last + 1}]]
    if {$last + 1 < [llength $lines] && [string trim $next] ne ""} {
        return {}
    }
    return [list $first $last]
}

# Split a command into its Tcl words without running it
# A bracketed or braced word may hold spaces; pieces are joined until the
# word is complete.
proc command_words {text} {
    set words {}
    set word ""
    foreach piece [regexp -all -inline {\S+} $text] {
        set word [expr {$word eq "" ? $piece : "$word $piece"}]
        if {[info complete $word]} {
            lappend words $word
            set word ""
        }
    }
    if {$word ne ""} {
        error "unbalanced word $word"
    }
    return $words
}

# Read one exception command into its comparable parts
# Returns the options with their values, the numbers, and the objects of each
# option (objects for the bare ones), or nothing for a clock on a port.
proc read_command {words evaluator} {
    global flag_options value_options object_options
    set options {}
    set numbers {}
    set objects {}
    for {set index 1} {$index < [llength $words]} {incr index} {
        set item [lindex $words $index]
        if {$item in $flag_options} {
            lappend options $item
            continue
        }
        if {[string match -* $item] && $item ni $value_options} {
            error "unread option $item"
        }
        set option objects
        if {$item in $value_options} {
            set option [string trimleft $item -]
            incr index
            if {$index >= [llength $words]} {
                error "$item without a value"
            }
            set item [lindex $words $index]
        }
        if {[catch {evaluate_word $evaluator $item} value]} {
            error "unread word $item ($value)"
        }
        if {"-$option" in $value_options && "-$option" ni $object_options} {
            lappend options "-$option [normal_value $value]"
        } elseif {$option eq "objects" && [string is double -strict $value]} {
            lappend numbers [normal_value $value]
        } else {
            dict lappend objects $option {*}[flatten_objects $value]
        }
    }
    set command [lindex $words 0]
    if {$command in {create_clock create_generated_clock}} {
        set pins [dict get $objects objects]
        if {[llength [lsearch -all -inline -not $pins ports:*]] == 0} {
            return {}
        }
    }
    return [dict create command $command options [lsort $options] numbers $numbers objects $objects]
}

# Describe the objects of a command for the table
proc describe_objects {objects} {
    set parts {}
    dict for {option tokens} $objects {
        set kinds {}
        foreach token $tokens {
            regexp {^(\w+):(.*)$} $token -> kind name
            dict lappend kinds $kind $name
        }
        dict for {kind names} $kinds {
            set text "$kind [join [lsort $names] { }]"
            lappend parts [expr {$option eq "objects" ? $text : "$option $text"}]
        }
    }
    return $parts
}

# Read the exception commands of one mode's constraints and their sources
# Every exception needs its written reason in a comment right above or after
# it; a missing reason, an unread line or an unread word stops the table,
# since a check that can't read its input must not pass. A file that the
# constraints source is read the same way.
proc read_source_exceptions {file mode evaluator {visited {}}} {
    global exception_commands
    if {![file readable $file]} {
        error "slack table: can't read $file"
    }
    if {[file normalize $file] in $visited} {
        error "slack table: $file sources itself"
    }
    lappend visited [file normalize $file]
    puts "slack table: reading the $mode exceptions of $file"
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pattern "\\m([join $exception_commands |])\\M"
    set rows {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        set where "$file line [expr {$index + 1}]"
        if {$line eq "" || [is_comment $line]} {
            continue
        }

        # Keep the variables that a command's words may use
        # A value that needs the design can't be evaluated here and is left
        # unset, so an exception that uses it stops the table.
        if {[regexp {^set\s+\S+\s+\S} $line] && [info complete $line]} {
            catch {$evaluator eval $line}
        }

        # Read a sourced file in turn
        if {[regexp {^source\s+(.+)$} $line -> word]} {
            if {[catch {evaluate_word $evaluator $word} sourced]} {
                error "slack table: unread source file $word at $where"
            }
            lappend rows {*}[read_source_exceptions $sourced $mode $evaluator $visited]
            continue
        }

        # Take only commands that open a line
        set command [lindex [regexp -inline {^[\w:]+} $line] 0]
        if {$command ni $exception_commands} {
            if {[regexp $pattern $line]} {
                error "slack table: unread line, an exception inside another command, at $where: $line"
            }
            continue
        }

        # Join continued lines and split off a trailing comment
        set first $index
        set text $line
        while {[string index $text end] eq "\\" || ![info complete $text]} {
            incr index
            if {$index >= [llength $lines]} {
                error "slack table: unterminated command at $where"
            }
            set text "[string trimright $text "\\"] [string trim [lindex $lines $index]]"
        }
        set trailing ""
        if {[regexp {^(.*?);\s*#\s*(.*)$} $text -> text trailing]} {
            set text [string trim $text]
        }

        # Read the command
        if {[catch {read_command [command_words $text] $evaluator} parts]} {
            error "slack table: unread command at $where: $parts"
        }
        if {$parts eq ""} {
            continue
        }

        # Take the written reason
        set reason $trailing
        if {$reason eq ""} {
            set block [comment_above $lines $first]
            if {$block eq ""} {
                set block [comment_after $lines $index]
            }
            if {$block eq ""} {
                error "slack table: $command at $where has no reason comment right above or after it"
            }
            set reason [comment_text $lines {*}$block]
        }

        # Tie a multicycle path to its enable
        set enable ""
        if {$command eq "set_multicycle_path" && ![regexp -nocase {\menable:\s*([^.;)]+)} $reason -> enable]} {
            error "slack table: set_multicycle_path at $where has no enable: word in its comment"
        }
        lappend rows [dict merge $parts [dict create mode $mode file $file line [expr {$first + 1}] \
            reason $reason enable [string trim $enable]]]
    }
    return $rows
}

# Read the exceptions that the timer holds in one mode
# The timer writes each command on one line or on lines continued with a
# backslash.
proc read_held_exceptions {file mode} {
    global exception_commands
    if {![file readable $file]} {
        error "slack table: can't read $file"
    }
    puts "slack table: reading the $mode exceptions that the timer holds, $file"
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set evaluator [new_evaluator]
    set rows {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set text [string trim [lindex $lines $index]]
        set first $index
        while {[string index $text end] eq "\\"} {
            incr index
            set text "[string trimright $text "\\"] [string trim [lindex $lines $index]]"
        }
        if {[lindex [regexp -inline {^[\w:]+} $text] 0] ni $exception_commands} {
            continue
        }
        if {[catch {read_command [command_words $text] $evaluator} parts]} {
            error "slack table: unread command at $file line [expr {$first + 1}]: $parts"
        }
        if {$parts ne ""} {
            lappend rows [dict merge $parts [dict create mode $mode]]
        }
    }
    interp delete $evaluator
    return $rows
}

# Tell whether a source command and a held one are of one kind
# Both have the same command, options, numbers and object options.
proc same_kind {source held} {
    foreach key {command options numbers} {
        if {[dict get $source $key] ne [dict get $held $key]} {
            return 0
        }
    }
    return [expr {[lsort [dict keys [dict get $source objects]]] eq [lsort [dict keys [dict get $held objects]]]}]
}

# Find the pattern of a list that names an object
proc named_by {token patterns} {
    foreach pattern $patterns {
        if {$token eq $pattern || [string match $pattern $token]} {
            return $pattern
        }
    }
    return ""
}

# Tell whether every object of one command is named by another
# The inner command's objects are held ones, or source patterns matched
# against held objects.
proc objects_within {inner outer {inner_is_source 0}} {
    dict for {option tokens} [dict get $inner objects] {
        set others [dict get $outer objects $option]
        foreach token $tokens {
            set found 0
            foreach other $others {
                if {$inner_is_source} {
                    set found [expr {[named_by $other [list $token]] ne ""}]
                } else {
                    set found [expr {[named_by $token [list $other]] ne ""}]
                }
                if {$found} {
                    break
                }
            }
            if {!$found} {
                return 0
            }
        }
    }
    return 1
}

# Count the object options in which a group of source commands differ
proc differing_options {sources} {
    set count 0
    dict for {option tokens} [dict get [lindex $sources 0] objects] {
        foreach source [lrange $sources 1 end] {
            if {[lsort [dict get $source objects $option]] ne [lsort $tokens]} {
                incr count
                break
            }
        }
    }
    return $count
}

# Find the source commands that give one held exception
# The timer may split a source command into several exceptions (one that
# names several objects) or merge several into one (same command and objects
# but for one option, as it does with false paths from several ports).
# Returns the indices of the sources, or nothing.
proc giving_sources {sources held} {
    set merged {}
    for {set index 0} {$index < [llength $sources]} {incr index} {
        set source [lindex $sources $index]
        if {![same_kind $source $held]} {
            continue
        }
        if {[objects_within $held $source]} {
            return [list $index]
        }
        if {[objects_within $source $held 1]} {
            lappend merged $index
        }
    }
    if {[llength $merged] < 2} {
        return {}
    }
    set group [lmap index $merged { lindex $sources $index }]
    if {[differing_options $group] > 1} {
        return {}
    }
    set union {}
    foreach source $group {
        dict for {option tokens} [dict get $source objects] {
            dict lappend union $option {*}$tokens
        }
    }
    if {![objects_within $held [dict create objects $union]]} {
        return {}
    }
    return $merged
}

# Match the held exceptions of one mode to their source commands
# An exception that the timer holds without a source command, or a source
# command, or one of its objects, that the timer doesn't hold, stops the
# table. Each held row takes the files, lines, reasons and enables of its
# sources, and the rows keep the order of their first sources.
proc match_exceptions {sources helds mode} {
    set used {}
    set matched {}
    foreach held $helds {
        set found [giving_sources $sources $held]
        if {$found eq ""} {
            error "slack table: the timer holds [command_text $held] [join [describe_objects [dict get $held objects]] {, }] in $mode, which no command of the constraints or their sourced files gives"
        }
        set givers {}
        foreach index $found {
            set source [lindex $sources $index]
            dict for {option tokens} [dict get $held objects] {
                foreach token $tokens {
                    set pattern [named_by $token [dict get $source objects $option]]
                    if {$pattern ne ""} {
                        dict set used $index $pattern 1
                    }
                }
            }
            lappend givers [dict filter $source key file line reason enable]
        }
        lappend matched [list [lindex $found 0] [dict merge $held [dict create sources $givers]]]
    }
    for {set index 0} {$index < [llength $sources]} {incr index} {
        set source [lindex $sources $index]
        set where "[dict get $source file] line [dict get $source line]"
        if {![dict exists $used $index]} {
            error "slack table: [dict get $source command] at $where is not held by the timer in $mode"
        }
        dict for {option patterns} [dict get $source objects] {
            foreach pattern $patterns {
                if {![dict exists $used $index $pattern]} {
                    error "slack table: [dict get $source command] at $where names $pattern, which the timer doesn't hold in $mode"
                }
            }
        }
    }
    return [lmap pair [lsort -integer -index 0 $matched] { lindex $pair 1 }]
}

# Escape text for a table cell
proc escape_text {text} {
    set text [string map {\\ \\\\ * \\* ` \\` | \\|} $text]
    return [regsub -all {_(?=\W|$)} $text {\\_}]
}

# Write the texts of one table cell
# A cell of several texts, from merged source commands, is a bullet list.
proc cell_text {texts} {
    if {[llength $texts] == 1} {
        return [lindex $texts 0]
    }
    return "- [join $texts "\n       - "]"
}

# Read every input before the output is written
# A failed read leaves the last table in place.
set database ""
foreach {corner tag report} $corners {
    lassign [read_pairs $report $corner] corner_database wires($corner) pairs($corner)
    if {$database eq ""} {
        set database $corner_database
    } elseif {$corner_database ne $database} {
        error "slack table: $report is of $corner_database, the other corners of $database"
    }
}
set exceptions {}
foreach {mode sdc held} [list func $func_sdc $func_held shift $shift_sdc $shift_held] {
    set evaluator [new_evaluator]
    set sources [read_source_exceptions $sdc $mode $evaluator]
    interp delete $evaluator
    set helds [read_held_exceptions $held $mode]
    lappend exceptions {*}[match_exceptions $sources $helds $mode]
    puts "slack table: $mode, [llength $helds] exceptions held by the timer and [llength $sources] source commands, each matched"
}
set multicycles {}
foreach row $exceptions {
    if {[dict get $row command] eq "set_multicycle_path"} {
        foreach source [dict get $row sources] {
            lappend multicycles [list [dict get $row mode] [dict get $source enable]]
        }
    }
}
puts "slack table: [llength $exceptions] exceptions in both modes, [llength $multicycles] multicycle paths"
# Write the header
set text {}
lappend text "Slack between clock pairs"
lappend text "========================="
lappend text ""
lappend text "This file is generated by flow/write_slack_table.tcl (make slack_table) from the reports of flow/report_clock_pairs.tcl, from each mode's constraints as the timer holds them after reading $func_sdc and $shift_sdc on the layout below, and from the reasons written in those constraints and the files that they source. You regenerate it rather than edit it."
lappend text ""
lappend text "Layout"
lappend text "------"
lappend text ""
if {[file exists $database]} {
    set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
} else {
    set written "not found when this file was written"
}
lappend text "- Database: ``$database``, written $written."
lappend text "- Source: [layout_commit]."
foreach {corner tag report} $corners {
    lappend text "- $tag ($corner corner): [escape_text $wires($corner)]."
}
lappend text ""

# Write the pair table
lappend text "Worst slack of each clock pair"
lappend text "------------------------------"
lappend text ""
lappend text "Slack is in ps, in func mode, with the constraints' 5% OCV derates and uncertainties at every corner."
lappend text "The launching clock is the start point's and the capturing clock the end point's."
lappend text "A pair that no timed path joins shows none."
lappend text "Sign-off checks setup and hold at SS and FF only, so the TT columns are for reference."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Launch"
lappend text "     - Capture"
foreach {corner tag report} $corners {
    lappend text "     - Setup, $tag"
    lappend text "     - Hold, $tag"
}
set negative 0
foreach pair [dict keys $pairs(slow)] {
    lappend text "   * - ``[lindex $pair 0]``"
    lappend text "     - ``[lindex $pair 1]``"
    foreach {corner tag report} $corners {
        if {![dict exists $pairs($corner) $pair]} {
            error "slack table: the $corner corner has no pair $pair"
        }
        foreach value [dict get $pairs($corner) $pair] {
            lappend text "     - $value"
            if {$value ne "none" && $value < 0} {
                incr negative
            }
        }
    }
}
lappend text ""

# Write the multicycle rule
lappend text "Multicycle paths"
lappend text "----------------"
lappend text ""
if {[llength $multicycles] == 0} {
    lappend text "No multicycle path is used, because the divided clocks are timed within one cycle of the faster clock."
} else {
    lappend text "The timer holds [llength $multicycles] multicycle [expr {[llength $multicycles] == 1 ? "path" : "paths"}], each tied to its enable:"
    lappend text ""
    foreach multicycle $multicycles {
        lassign $multicycle mode enable
        lappend text "- [escape_text $enable] ($mode)"
    }
}
lappend text ""
lappend text "A multicycle path that is added later must be tied to its enable and backed by a bench assertion or a proof."
lappend text "Its comment in the constraints must hold the word enable: followed by that enable, or this file's generator fails."
lappend text ""

# Write the exception table
lappend text "Timing exceptions"
lappend text "-----------------"
lappend text ""
lappend text "Every exception that the timer holds in either mode is listed, as the timer holds it."
lappend text "Source is the command that gives it, in the mode's constraints or in a file that they source, and Reason is the comment written right above or after that command."
lappend text "The generator fails on an exception that the timer holds without a source command, on a source command that the timer doesn't hold, and on a command without a reason."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Mode"
lappend text "     - Exception"
lappend text "     - Applies to"
lappend text "     - Source"
lappend text "     - Reason"
foreach row $exceptions {
    set applies [lmap part [describe_objects [dict get $row objects]] { string cat "``" $part "``" }]
    lappend text "   * - [dict get $row mode]"
    lappend text "     - ``[command_text $row]``"
    lappend text "     - [join $applies {; }]"
    set places [lmap source [dict get $row sources] { escape_text "[dict get $source file] line [dict get $source line]" }]
    set reasons [lmap source [dict get $row sources] { escape_text [dict get $source reason] }]
    lappend text "     - [cell_text $places]"
    lappend text "     - [cell_text $reasons]"
}
lappend text ""

# Write the file
set channel [open $output w]
puts $channel [join $text "\n"]
close $channel
puts "slack table: $output written, [expr {$negative == 0 ? "every pair positive or without paths" : "$negative negative slack figures"}]"
