# Slack and exception tables for the documents
# Seen to fail once each: a copy of the func constraints without the comment
# above the clk_ring hold false path, and a copy of the shift constraints with
# a set_multicycle_path whose comment held no enable: word, made it exit 1.

# Read the arguments
# The words are the slow, typical and fast corners' pair reports, the func
# and shift constraints, and the output file.
if {[llength $argv] != 6} {
    error "slack table: expected SLOW_TSV TYPICAL_TSV FAST_TSV FUNC_SDC SHIFT_SDC OUTPUT, got [llength $argv] words"
}
lassign $argv slow_report typical_report fast_report func_sdc shift_sdc output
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
set qualifier_words {qualif enable toggle synchronis synchroniz gate}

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

# Find the note of the section that holds a command
# The note is the last comment paragraph above the command that opens after
# a blank line with a heading and at least one line of explanation.
proc section_note {lines index} {
    for {set line [expr {$index - 1}]} {$line > 0} {incr line -1} {
        if {![is_comment [lindex $lines $line]] || [is_comment [lindex $lines [expr {$line - 1}]]]} {
            continue
        }
        if {[string trim [lindex $lines [expr {$line - 1}]]] ne ""} {
            continue
        }
        set end $line
        while {[is_comment [lindex $lines [expr {$end + 1}]]]} {
            incr end
        }
        if {$end > $line} {
            return [list $line [comment_text $lines $line $end]]
        }
    }
    return {}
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

# Name the objects of one word
# A word is a get_* or all_* query, a bare name or a known variable.
proc describe_objects {word variables} {
    if {[regexp {^\[(get_\w+)\s+(.*)\]$} $word -> query names]} {
        if {[regexp {^\{(.*)\}$} [string trim $names] -> inner]} {
            set names $inner
        }
        return "[string range $query 4 end] $names"
    }
    if {[regexp {^\[(all_\w+)\]$} $word -> query]} {
        return "all [string range $query 4 end]"
    }
    if {[regexp {^\$(\w+)$} $word -> name] && [dict exists $variables $name]} {
        return [dict get $variables $name]
    }
    if {[regexp {^[\w/.*\[\]]+$} $word]} {
        return $word
    }
    error "unread object $word"
}

# Resolve a plain value or a known variable
proc resolve_value {word variables} {
    if {[regexp {^\$(\w+)$} $word -> name]} {
        if {![dict exists $variables $name]} {
            error "unknown variable $word"
        }
        return [dict get $variables $name]
    }
    return $word
}

# Pick the sentence that names a command's qualifier or enable
# The command's own comment is searched first, then its section's note.
proc find_qualifier {texts} {
    global qualifier_words
    foreach {text where} $texts {
        set sentences [split [regsub -all {\.\s+} $text ".\n"] "\n"]
        foreach sentence $sentences {
            foreach word $qualifier_words {
                if {[regexp -nocase "\\m$word" $sentence]} {
                    return "[string trim $sentence] ($where)"
                }
            }
        }
    }
    return ""
}

# Read the exceptions of one mode's constraints
# Every exception needs its written reason in a comment right above or after
# it; a missing reason, an unread line or an unread word stops the table, since
# a check that can't read its input must not pass.
proc read_exceptions {file mode} {
    global exception_commands value_options flag_options object_options
    if {![file readable $file]} {
        error "slack table: can't read $file"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pattern "\\m([join $exception_commands |])\\M"
    set variables {}
    set rows {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        set where "$file line [expr {$index + 1}]"
        if {$line eq "" || [is_comment $line]} {
            continue
        }

        # Keep plain numeric variables for bounds and values
        if {[regexp {^set\s+(\w+)\s+(\S+)$} $line -> name value]} {
            if {[string is double -strict $value]} {
                dict set variables $name $value
            } elseif {[regexp {^\$(\w+)$} $value -> source] && [dict exists $variables $source]} {
                dict set variables $name [dict get $variables $source]
            }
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

        # Read the options and the objects
        if {[catch {command_words $text} words]} {
            error "slack table: unread command at $where: $words"
        }
        set flags {}
        set targets {}
        set values {}
        for {set word 1} {$word < [llength $words]} {incr word} {
            set item [lindex $words $word]
            if {$item in $flag_options} {
                lappend flags $item
                continue
            }
            if {$item in $value_options} {
                incr word
                set value [lindex $words $word]
                if {$value eq ""} {
                    error "slack table: $item without a value at $where"
                }
                if {[catch {
                    if {$item in $object_options} {
                        lappend targets "[string trimleft $item -] [describe_objects $value $variables]"
                    } else {
                        lappend flags "$item [resolve_value $value $variables]"
                    }
                } message]} {
                    error "slack table: $message at $where"
                }
                continue
            }
            if {[string match -* $item]} {
                error "slack table: unread option $item at $where"
            }
            lappend values $item
        }

        # Keep clock commands only on inner pins
        if {$command in {create_clock create_generated_clock}} {
            set pin [lindex $values end]
            if {[regexp {^\[get_ports\s} $pin]} {
                continue
            }
            if {![regexp {^\[get_pins\s} $pin]} {
                error "slack table: clock on an unread source $pin at $where"
            }
        }

        # Split the values into objects and numbers
        set numbers {}
        foreach value $values {
            if {[catch {resolve_value $value $variables} number] == 0 && [string is double -strict $number]} {
                lappend numbers $number
            } elseif {[catch {describe_objects $value $variables} objects]} {
                error "slack table: $objects at $where"
            } else {
                set targets [linsert $targets 0 $objects]
            }
        }

        # Take the written reason
        set reason $trailing
        set reason_line [expr {$index + 1}]
        if {$reason eq ""} {
            set block [comment_above $lines $first]
            if {$block eq ""} {
                set block [comment_after $lines $index]
            }
            if {$block eq ""} {
                error "slack table: $command at $where has no reason comment right above or after it"
            }
            set reason [comment_text $lines {*}$block]
            set reason_line [expr {[lindex $block 0] + 1}]
        }

        # Tie a multicycle path to its enable
        if {$command eq "set_multicycle_path" && ![regexp -nocase {\menable:} $reason]} {
            error "slack table: set_multicycle_path at $where has no enable: word in its comment"
        }

        # Name the qualifier or enable
        if {$command eq "set_case_analysis"} {
            set qualifier "[join [lmap target $targets { lrange $target 1 end }] { }] = [lindex $numbers 0]"
        } elseif {$command eq "set_multicycle_path"} {
            regexp -nocase {enable:\s*([^.;)]+)} $reason -> qualifier
        } else {
            set texts [list $reason "line $reason_line"]
            set note [section_note $lines $first]
            if {$note ne ""} {
                lappend texts [lindex $note 1] "line [expr {[lindex $note 0] + 1}]"
            }
            set qualifier [find_qualifier $texts]
        }
        lappend rows [dict create mode $mode line [expr {$first + 1}] command $command \
            flags [concat $flags $numbers] targets $targets qualifier $qualifier reason $reason]
    }
    return $rows
}

# Escape text for a table cell
proc escape_text {text} {
    set text [string map {\\ \\\\ * \\* ` \\` | \\|} $text]
    return [regsub -all {_(?=\W|$)} $text {\\_}]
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
set exceptions [concat [read_exceptions $func_sdc func] [read_exceptions $shift_sdc shift]]
set multicycles 0
foreach row $exceptions {
    if {[dict get $row command] eq "set_multicycle_path"} {
        incr multicycles
    }
}
puts "slack table: [llength $exceptions] exceptions read from $func_sdc and $shift_sdc, $multicycles multicycle paths"

# Write the header
set text {}
lappend text "Slack between clock pairs"
lappend text "========================="
lappend text ""
lappend text "This file is generated by flow/write_slack_table.tcl (make slack_table) from the reports of flow/report_clock_pairs.tcl and from the constraints $func_sdc and $shift_sdc. You regenerate it rather than edit it."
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
if {$multicycles == 0} {
    lappend text "No multicycle path is used, because the divided clocks are timed within one cycle of the faster clock."
} else {
    lappend text "The constraints hold $multicycles [expr {$multicycles == 1 ? "multicycle path" : "multicycle paths"}], each with its enable in the exception table."
}
lappend text "A multicycle path that is added later must be tied to its enable and backed by a bench assertion or a proof."
lappend text "Its comment in the constraints must hold the word enable: followed by that enable, or this file's generator fails."
lappend text ""

# Write the exception table
lappend text "Timing exceptions"
lappend text "-----------------"
lappend text ""
lappend text "Every exception of both modes is listed with the reason written right above or after it in the constraints."
lappend text "The qualifier is the sentence of that comment, or of its section's note, that names the enable, synchroniser or clock gate, with the line that it comes from."
lappend text "Line is the command's line in that mode's constraints."
lappend text "A command without a reason stops the generator."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Mode"
lappend text "     - Line"
lappend text "     - Exception"
lappend text "     - Applies to"
lappend text "     - Qualifier or enable"
lappend text "     - Reason"
foreach row $exceptions {
    set applies [lmap target [dict get $row targets] { string cat "``" $target "``" }]
    set qualifier [dict get $row qualifier]
    lappend text "   * - [dict get $row mode]"
    lappend text "     - [dict get $row line]"
    lappend text "     - ``[string trim "[dict get $row command] [join [dict get $row flags] { }]"]``"
    lappend text "     - [join $applies {; }]"
    lappend text "     - [expr {$qualifier eq "" ? "none stated" : [escape_text $qualifier]}]"
    lappend text "     - [escape_text [dict get $row reason]]"
}

# Write the file
set channel [open $output w]
puts $channel [join $text "\n"]
close $channel
puts "slack table: $output written, [expr {$negative == 0 ? "every pair positive or without paths" : "$negative negative slack figures"}]"
