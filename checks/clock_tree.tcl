# Clock tree targets of lcal
# Insertion, skew within each domain, skew between clk_sym and each divided
# clock at the registers that cross between them, and the spread of port
# registers around their clock's mean arrival (Hickory-LCAL requirements,
# section 4). CHECK_DB names the database or DEF, CHECK_CORNER the corner (slow or
# fast), CHECK_SPEF an optional parasitics file of that corner; without it a
# routed database is extracted and a placed one estimated. CHECK_LIMITS may
# replace limits, as a list of names and values.

source flow/settings.tcl
set database $::env(CHECK_DB)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# Limits in ps
set limits [dict create \
    insertion_clk_sym 380 insertion_clk_ring 380 \
    insertion_clk_half 450 insertion_clk_qtr 450 \
    skew 60 crossing_skew 60 port_window 30]
if {[info exists ::env(CHECK_LIMITS)]} {
    set limits [dict merge $limits $::env(CHECK_LIMITS)]
}
set core_clocks {clk_sym clk_half clk_qtr clk_ring}
set divided_clocks {clk_half clk_qtr}
set sink_pins {CLK clk wclk rclk}

# Name the clock-generation cells
# The divider flops and its two clock gates drive only the divided clocks;
# they are timed but left out of the skew figures.
set generation_cells {u_clkgen/divider_state* u_clkgen/u_half_gate/* u_clkgen/u_qtr_gate/*}

# Tell whether any net is routed
proc has_wires {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Read the database at one corner
read_views_corners [list $corner]
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
set block [ord::get_db_block]
if {$spef ne ""} {
    read_spef $spef
    set source "parasitics $spef"
} elseif {[has_wires $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set source "extracted wires"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "clock_tree check: $database at $corner, $source"

# Record one finding
set failures 0
proc finding {passed text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %s" [expr {$passed ? "pass" : "FAIL"}] $text]
}

# Tell whether an instance generates clocks
proc is_generation {name} {
    global generation_cells
    foreach pattern $generation_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Collect register and macro clock pins by clock
# Arrivals are the late rising edge at each pin, from the clk_sym or
# clk_ring pin, derates included. Spare flops are reported apart.
set arrivals [dict create]
set generation [dict create]
set spare_arrivals [dict create]
set unclocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $sink_pins} {
            continue
        }
        set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clocks] != 1} {
            incr unclocked
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[is_generation $name]} {
            dict lappend generation [lindex $clocks 0] [list $name $arrival]
        } elseif {[string match spare_* $name]} {
            dict lappend spare_arrivals [lindex $clocks 0] [list $pin $arrival]
        } else {
            dict lappend arrivals [lindex $clocks 0] [list $pin $arrival]
        }
    }
}
finding [expr {$unclocked == 0}] "$unclocked sink pins without exactly one clock"

# Sum the arrivals of a list of pin and arrival pairs
# Returns the lowest, highest and mean arrival and the pins of the first two.
proc spread {pairs} {
    set sorted [lsort -real -index 1 $pairs]
    set values [lmap pair $sorted { lindex $pair 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $values 0] [lindex $values end] $mean \
        [get_full_name [lindex $sorted 0 0]] [get_full_name [lindex $sorted end 0]]]
}

# Report the spare flops apart
# They drive nothing until an ECO uses one, so they stay out of the
# domains' insertion and skew; the ECO times the flop that it takes.
dict for {clock pairs} $spare_arrivals {
    lassign [spread $pairs] low high mean first last
    puts [format "spare flops on %s: %d, %.1f to %.1f ps, latest %s" $clock [llength $pairs] $low $high $last]
}

# Check insertion and skew within each domain
puts [format "%-9s %7s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
set means [dict create]
foreach clock $core_clocks {
    if {![dict exists $arrivals $clock]} {
        finding 0 "$clock has no sinks"
        continue
    }
    set pairs [dict get $arrivals $clock]
    lassign [spread $pairs] low high mean first last
    dict set means $clock $mean
    puts [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f  earliest %s, latest %s" $clock [llength $pairs] \
        $low $mean $high [expr {$high - $low}] $first $last]
    set limit [dict get $limits insertion_$clock]
    finding [expr {$high <= $limit}] [format "%s insertion %.1f ps, limit %s ps" $clock $high $limit]
    finding [expr {$high - $low <= [dict get $limits skew]}] \
        [format "%s skew %.1f ps, limit %s ps" $clock [expr {$high - $low}] [dict get $limits skew]]
}

# Report the clock-generation cells apart
dict for {clock entries} $generation {
    foreach entry $entries {
        lassign $entry name arrival
        puts [format "generation %-40s %-8s %7.1f ps" $name $clock $arrival]
    }
}

# Find the register clock pins of paths between two clocks
# One path for each end, the four worst starts of each.
proc crossing_pins {from to} {
    set pins [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 4] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        foreach {pin clock} [list $start $from $end $to] {
            set pin [clock_pin_of $pin]
            if {$pin ne ""} {
                dict set pins $clock [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
        }
    }
    return $pins
}

# Find the clock pin of a register from one of its pins
# A port or a pin of no register gives an empty result.
proc clock_pin_of {pin} {
    global sink_pins
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        return ""
    }
    if {[string match ICG* [get_property $inst ref_name]]} {
        return ""
    }
    if {[lindex [split [get_full_name $pin] /] end] in $sink_pins} {
        return $pin
    }
    foreach name $sink_pins {
        set clock_pin [get_pins -quiet "[get_full_name $inst]/$name"]
        if {$clock_pin ne ""} {
            if {[string match *rdata* [get_full_name $pin]]} {
                return [get_pins -quiet "[get_full_name $inst]/rclk"]
            }
            return $clock_pin
        }
    }
    return ""
}

# Check skew between clk_sym and each divided clock at crossing registers
# The skew is the widest gap between a clk_sym register and a divided
# clock register that exchange data, in either direction.
foreach divided $divided_clocks {
    set crossing [dict create]
    foreach {from to} [list clk_sym $divided $divided clk_sym] {
        set crossing [dict merge $crossing [crossing_pins $from $to]]
    }
    if {![dict exists $crossing clk_sym] || ![dict exists $crossing $divided]} {
        finding 0 "no crossing registers between clk_sym and $divided"
        continue
    }
    set sym_values [dict values [dict get $crossing clk_sym]]
    set divided_values [dict values [dict get $crossing $divided]]
    set skew [expr {max([tcl::mathfunc::max {*}$sym_values] - [tcl::mathfunc::min {*}$divided_values], \
        [tcl::mathfunc::max {*}$divided_values] - [tcl::mathfunc::min {*}$sym_values])}]
    puts [format "crossing clk_sym %d registers %.1f to %.1f ps, %s %d registers %.1f to %.1f ps" \
        [llength $sym_values] [tcl::mathfunc::min {*}$sym_values] [tcl::mathfunc::max {*}$sym_values] \
        $divided [llength $divided_values] [tcl::mathfunc::min {*}$divided_values] [tcl::mathfunc::max {*}$divided_values]]
    finding [expr {$skew <= [dict get $limits crossing_skew]}] \
        [format "clk_sym to %s skew at crossing registers %.1f ps, limit %s ps" $divided $skew [dict get $limits crossing_skew]]
}

# Check the port registers against their clock's mean
# Inputs are ended and outputs started by timed paths; the clock and reset
# pins are left out.
set port_pins [dict create]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_sym clk_ring rst_n}} {
        lappend data_inputs $port
    }
}
foreach {direction ports} [list from $data_inputs to [all_outputs]] {
    foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
        set pin [clock_pin_of $pin]
        if {$pin eq ""} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        dict set port_pins [lindex $clocks 0] [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
dict for {clock pins} $port_pins {
    set mean [dict get $means $clock]
    set worst 0.0
    set worst_pin ""
    dict for {pin arrival} $pins {
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin $pin
        }
    }
    finding [expr {abs($worst) <= [dict get $limits port_window]}] \
        [format "%s port registers: %d, farthest %+.1f ps from the mean %.1f ps (%s), limit %s ps" \
            $clock [dict size $pins] $worst $mean $worst_pin [dict get $limits port_window]]
}

# Verdict
if {$failures > 0} {
    puts "FAIL: $failures clock tree findings at $corner"
    exit 1
}
puts "pass: clock tree targets met at $corner"
exit 0
