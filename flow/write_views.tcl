# Hand-off views of lcal

source flow/settings.tcl
set kind $::env(VIEW_KIND)
if {$kind ni {model abstract}} {
    error "write_views: VIEW_KIND must be model or abstract, not $kind"
}
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

# Read the design-wide derate as the timer holds it
# Returns {early factor late factor}. The model's delays can take the derate
# afterwards only where one factor covers cells and wires alike, and the
# macros' own derate touches no path to an output.
proc design_derate {} {
    global build_dir macro_masters
    file mkdir $build_dir/views
    set file $build_dir/views/model_constraints.sdc
    write_sdc -no_timestamp $file
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set derate {}
    foreach line $lines {
        if {![string match {set_timing_derate *} $line]} {
            continue
        }
        if {[regexp {^set_timing_derate -cell_delay -(?:early|late) [0-9.]+ \[get_lib_cells \{([^/]+)/} $line -> cell]
                && $cell in $macro_masters} {
            continue
        }
        if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor] || [dict exists $derate $side]} {
            error "write_views: the model's delays take one early and one late factor for cells and wires, not '$line'"
        }
        dict set derate $side $factor
    }
    foreach side {early late} {
        if {![dict exists $derate $side]} {
            dict set derate $side 1.0
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {![$pin is_top_level_port] && [get_property [$pin instance] is_macro]} {
            error "write_views: [get_full_name $pin] starts a path to an output, and its macro's derate differs from the design's"
        }
    }
    return $derate
}

# Scale the numbers within the quotes of one Liberty line
proc scale_line {line factor} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set numbers [lmap number [split [lindex $parts $index] ,] { format %.2f [expr {$number * $factor}] }]
        lset parts $index [join $numbers ,]
    }
    return [join $parts \"]
}

# Find the delay tables of a Liberty model
# Returns one entry a table: {pin related_pin timing_type group kind
# first_line last_line first_value}, with the line numbers of its values.
proc delay_tables {lines} {
    set tables {}
    set pin ""
    set group 0
    set kind ""
    set number 0
    foreach line $lines {
        if {$kind ne ""} {
            if {[regexp {^\s*\}} $line]} {
                lappend tables [list $pin $related $type $group $kind $first [expr {$number - 1}] $value]
                set kind ""
            } elseif {$value eq ""} {
                regexp {"\s*([-0-9.eE+]+)} $line -> value
            }
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            incr group
            set related ""
            set type combinational
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
            set first [expr {$number + 1}]
            set value ""
        }
        incr number
    }
    return $tables
}

# Derate the delays of a timing model
# The model writer takes the derate into the checks (setup, hold, pulse
# width, period) but leaves the arcs and the clock tree paths at the
# underated delays. A derate of the lcal instance at the chip level would
# be exact for the arcs but not for the checks, whose launch and capture
# sides the block derates apart, so the model carries the derate on both:
# each arc's early table is scaled by the early factor and its late table
# by the late one. Each arc has two tables a transition, whose first
# entries stand at the same smallest slew and load; the early table is the
# one whose first entries are the smaller.
proc derate_model_delays {file derate} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set factors {}
    set arcs {}
    foreach table [delay_tables $lines] {
        lassign $table pin related type group kind first last value
        switch -- $type {
            min_clock_tree_path { dict set factors $group [dict get $derate early] }
            max_clock_tree_path { dict set factors $group [dict get $derate late] }
            rising_edge - falling_edge - combinational { dict set arcs [list $pin $related $type] $group $kind $value }
            default { error "write_views: $file has a delay table of kind $type at $pin, which the derate does not cover" }
        }
    }
    dict for {arc groups} $arcs {
        if {[dict size $groups] != 2 || [llength [concat {*}[dict values $groups]]] != 8} {
            error "write_views: the arc [join $arc { }] of $file has not two tables a transition"
        }
        lassign [dict keys $groups] early late
        if {[dict get $groups $early cell_rise] > [dict get $groups $late cell_rise]} {
            lassign [list $late $early] early late
        }
        foreach kind {cell_rise cell_fall} {
            if {[dict get $groups $early $kind] > [dict get $groups $late $kind]} {
                error "write_views: the arc [join $arc { }] of $file has no table that is early at both transitions"
            }
        }
        dict set factors $early [dict get $derate early]
        dict set factors $late [dict get $derate late]
    }
    set count 0
    foreach table [delay_tables $lines] {
        lassign $table pin related type group kind first last
        for {set index $first} {$index <= $last} {incr index} {
            lset lines $index [scale_line [lindex $lines $index] [dict get $factors $group]]
        }
        incr count
    }
    set output [open $file w]
    puts -nonewline $output [join $lines \n]
    close $output
    puts "write_views: $count delay tables of $file scaled by [dict get $derate early] (early) and [dict get $derate late] (late)"
}

# Read one corner alone
# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, which hides hold misses at the level above.
read_views_corners [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Write the timing model of one mode over sign-off's SPEF
# The constraints are read after the wires, since port delays count from
# the clocks' mean arrival at the registers. The model's SDC leaves out the
# port driving cells: the level above drives the pins with its own cells,
# and a driver here would be counted into every arc of the model.
if {$kind eq "model"} {
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    set library [file rootname [file tail $::env(VIEW_FILE)]]
    write_timing_model -library_name $library -corner $corner $::env(VIEW_FILE)
    derate_model_delays $::env(VIEW_FILE) [design_derate]
}

# Write the abstract and the routed netlist
if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    write_verilog $::env(VIEW_NETLIST)
}
puts "write_views: $kind views at the $corner corner"
