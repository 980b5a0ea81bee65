# Port timing of the routed block

source flow/settings.tcl
source tests/port_groups.tcl
set corner $::env(LIBERTY_TEST_CORNER)
set out_dir $::env(LIBERTY_TEST_DIR)
file mkdir $out_dir

# Read the layout, the hand-off SPEF and the functional constraints
# The constraints are read after the wires, as the views' models are, so
# that the port delays count from the same mean clock arrival.
puts "time_block_ports: $::env(LIBERTY_TEST_DB) with $::env(LIBERTY_TEST_SPEF) at the $corner corner"
read_views_corners [list $corner]
read_db $::env(LIBERTY_TEST_DB)
set ::clock_tree_built 1
read_spef $::env(LIBERTY_TEST_SPEF)
read_sdc $func_sdc

# Convert a time of the timer to ps
proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# List the ports of one group
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# Read the constraints back as the timer holds them
write_sdc -no_timestamp $out_dir/block_$corner.sdc
set input [open $out_dir/block_$corner.sdc]
set sdc_lines [split [read $input] \n]
close $input

# Collect each port's budget and clock from the port delays
# A budget counts from its clock's arrival at a reference register, which
# the model does not hold; the wrapper gets that arrival added below.
set budgets {}
foreach line $sdc_lines {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock side reference port]} {
        dict set budgets $port $side [list $direction $clock $value]
    }
}

# Read sign-off's reference register of each clock
# Sign-off and this timer pick different registers near the mean arrival,
# and the late arrival of one behind a lane clock gate lies up to 12 ps
# from another's, so the wrapper's budgets count from sign-off's choice.
set references {}
set input [open $::env(LIBERTY_TEST_REFERENCES)]
foreach line [split [read $input] \n] {
    lassign [split $line \t] kind clock pin
    if {$kind eq "reference"} {
        set parts [split $pin /]
        dict set references $clock [join [list [join [lrange $parts 0 end-1] {\/}] [lindex $parts end]] /]
    }
}
close $input
puts "time_block_ports: references [dict values $references]"

# Take the early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "time_block_ports: no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Take the source path pessimism of a generated clock
# Returns the late less the early rising arrival at the clock's source pin
# (the divider's clock gate output), or 0 for a clock of a port. Sign-off
# credits it between an input's reference register and its capture
# register, which share that path; this timer does not.
proc source_credit {clock} {
    global source_pins
    if {![dict exists $source_pins $clock]} {
        return 0.0
    }
    lassign [rising_arrival $clock [dict get $source_pins $clock]] early late
    return [expr {$late - $early}]
}

# Write the wrapper's clocks, drives, loads and derate
# Each generated clock of the block becomes a clock of its master's port
# with the same edges, since the model's checks and arcs of the divided
# clocks' ports are taken from the clk_sym pin. The lcal instance gets a
# derate of 1, since its model carries the block's derate already.
set context [open $out_dir/context_$corner.sdc w]
puts $context "# Wrapper constraints at the $corner corner, written by tests/time_block_ports.tcl from $func_sdc"
set sources {}
set source_pins {}
foreach line $sdc_lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
        dict set sources $clock $port
    }
    if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\].* \[get_pins \{([^\}]+)\}\]$} $line -> clock port pin]} {
        dict set sources $clock $port
        dict set source_pins $clock $pin
    }
}
foreach clock [dict keys $sources] {
    if {[dict exists $source_pins $clock] && [llength [get_pins [dict get $source_pins $clock]]] != 1} {
        error "time_block_ports: the source pin of $clock is not one pin"
    }
}
set clocked {}
dict for {clock port} $sources {
    set object [get_clocks $clock]
    set period [ps [$object period]]
    set waveform [lmap edge [$object waveform] { ps $edge }]
    set add [expr {[dict exists $clocked $port] ? "-add " : ""}]
    dict set clocked $port 1
    puts $context "create_clock -name $clock -period $period -waveform {$waveform} $add\[get_ports {$port}\]"
}
puts $context "set_propagated_clock \[all_clocks\]"
foreach line $sdc_lines {
    if {[regexp {^set_clock_uncertainty } $line] || [regexp {^set_case_analysis .*\[get_ports } $line]
            || [regexp {^set_load .*\[get_ports } $line] || [regexp {^set_driving_cell .*\[get_ports } $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        puts $context $line
    }
}
foreach side {early late} {
    puts $context "set_timing_derate -$side 1.0 -cell_delay \[get_cells u_lcal\]"
    puts $context "set_timing_derate -$side 1.0 -cell_check \[get_cells u_lcal\]"
}

# Time every port of each group
# Each input is searched alone, since a search from several inputs keeps
# only the worst of them at an endpoint that they share. Sign-off counts
# every budget from the reference's late arrival in setup and its early
# arrival in hold, and so does the wrapper. The only reconvergence credit
# that sign-off gives is that of a generated clock's source path at an
# input on that clock: the input's delay counts from the reference's late
# arrival less the credit in setup, and from its early arrival plus the
# credit in hold. Outputs get none. The block's own slack of such an input,
# which stands in where sign-off lists none, takes the credit too.
# This timer counts an output's budget from the early arrival in setup and
# the late in hold, less the credit of the clock path that the launch
# shares with the reference, so its own output slacks below differ from
# sign-off's by up to 30 ps.
set credits {}
foreach clock [dict keys $sources] {
    dict set credits $clock [source_credit $clock]
    puts "time_block_ports: $clock source path credit [format %.3f [dict get $credits $clock]] ps"
}
set table [open $out_dir/block_$corner.tsv w]
set clocks_of_group {}
foreach {group direction patterns} $port_groups {
    set ports [group_ports $patterns]
    puts "time_block_ports: $group, [llength $ports] ports"
    foreach side {max min} {
        set found {}
        set paths {}
        if {$direction eq "in"} {
            foreach port $ports {
                lappend paths {*}[find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1]
            }
        } else {
            set paths [find_timing_paths -path_delay $side -to [get_ports $ports] -group_path_count 1000000 -endpoint_path_count 1]
        }
        foreach path $paths {
            set port [get_full_name [expr {$direction eq "in" ? [$path startpoint] : [$path pin]}]]
            set slack [ps [$path slack]]
            if {![dict exists $found $port] || $slack < [dict get $found $port]} {
                dict set found $port $slack
            }
        }
        foreach port $ports {
            if {![dict exists $found $port] || ![dict exists $budgets $port $side]} {
                error "time_block_ports: $port has no $side path or budget"
            }
            set slack [dict get $found $port]
            lassign [dict get $budgets $port $side] - clock value
            dict set clocks_of_group $group $clock 1
            if {![dict exists $references $clock]} {
                error "time_block_ports: sign-off names no reference register of $clock"
            }
            lassign [rising_arrival $clock [dict get $references $clock]] early late
            set shift [expr {$side eq "max" ? $late : $early}]
            if {$direction eq "in"} {
                set credit [dict get $credits $clock]
                set shift [expr {$side eq "max" ? $shift - $credit : $shift + $credit}]
                set slack [format %.3f [expr {$slack + $credit}]]
                set delay [expr {$value + $shift}]
                puts $context "set_input_delay $delay -clock $clock -$side -add_delay \[get_ports {$port}\]"
            } else {
                set delay [expr {$value - $shift}]
                puts $context "set_output_delay $delay -clock $clock -$side -add_delay \[get_ports {$port}\]"
            }
            puts $table [join [list slack $group $port $side $slack] \t]
        }
    }
}

# Keep each group to its own clock
# Every clock reaches the model's clk_sym pin, which only the group's own
# clock captures and launches from in the block.
foreach {group direction patterns} $port_groups {
    set own [dict keys [dict get $clocks_of_group $group]]
    set others [lmap clock [dict keys $sources] { if {$clock in $own} continue; set clock }]
    set ports "\[get_ports {[group_ports $patterns]}\]"
    if {$direction eq "in"} {
        puts $context "set_false_path -from $ports -to \[get_clocks {$others}\]"
    } else {
        puts $context "set_false_path -from \[get_clocks {$others}\] -to $ports"
    }
}
close $context
close $table

# Write the wrapper netlist from the block's ports
# Buses keep their names and ranges, so the wrapper connects the model's
# bus pins whole.
if {$corner eq [lindex $test_sides 1]} {
    set widths {}
    set directions {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set base $name
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        dict set directions $base [get_property $port direction]
        if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
            dict set widths $base $bit
        }
    }
    set netlist [open $out_dir/wrapper.v w]
    puts $netlist "// Wrapper of the lcal model, written by tests/time_block_ports.tcl"
    puts $netlist "module lcal_wrapper ([join [dict keys $widths] {, }]);"
    dict for {base high} $widths {
        set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
        puts $netlist "  [dict get {input input output output} [dict get $directions $base]] $range$base;"
    }
    set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
    puts $netlist "  lcal u_lcal ([join $connections {, }]);"
    puts $netlist "endmodule"
    close $netlist
}
puts "time_block_ports: wrote $out_dir/block_$corner.tsv and $out_dir/context_$corner.sdc"
