# Clock tree of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/place_detail.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Detach the macro clock pins
# The tree builder puts macros on a tree of their own, clocked well before
# the registers around them. Their pins leave the clock net here and join
# the register tree once it is built.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_pins} {
            continue
        }
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $detached] macro clock pins detached"

# Build the trees
# One call builds clk_sym, both gated branches behind the divider's clock
# gates, and clk_ring.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
report_cts

# Time with the built tree
# The constraints count port delays from the mean clock arrival, which is
# known only once the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Find the mean clock arrival of a clock's registers
proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [lmap item [get_property $pin clocks] { get_name $item }]
        if {$clocks ne [list $clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Even out the macro clocks
# Each round compares a macro's clock arrival with the mean of the
# registers of its clock: an early macro gets one more buffer ahead of its
# pins, a late one takes its buffer's input from the net one level up.
proc balance_macros {macro_pins tolerance} {
    global macro_clock_buffer
    set targets [dict create]
    set changes 0
    dict for {macro_name entries} $macro_pins {
        set name [string map {\\ ""} $macro_name]
        set pins [lmap entry $entries { get_pins "$name/[[[lindex $entry 0] getMTerm] getName]" }]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        if {![dict exists $targets $clock]} {
            dict set targets $clock [register_mean_arrival $clock]
        }
        set offset [expr {[get_property [lindex $pins 0] arrival_max_rise] - [dict get $targets $clock]}]
        if {$offset < -$tolerance} {
            insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
                -buffer_name clkbuf_macro -net_name clknet_macro
            incr changes
        } elseif {$offset > $tolerance} {
            set buffer [[[[lindex $entries 0 0] getNet] getFirstOutput] getInst]
            set input [$buffer findITerm A]
            set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
            if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
                $input connect [$upper getNet]
                incr changes
            }
        }
    }
    return $changes
}
# Find the clock gates below a clock net
# The walk passes buffers and inverters of the tree and stops at clock
# gates; it returns each gate with the net at its clock pin.
proc gate_inputs {net} {
    set gates {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates [list $inst $current]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $gates
}

# Hang each macro beside the nearest clock gate of its domain
# The lane registers sit behind their lane's clock gate. A buffer at the
# macro, fed from the net at that gate's clock pin, gives the macro about
# the gate's own delay, so it is clocked with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set gate_cache [dict create]
set macro_pins [dict create]
foreach entry $detached {
    lassign $entry iterm root_name
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set hung 0
dict for {macro_name entries} $macro_pins {
    set root_name [lindex $entries 0 1]
    if {![dict exists $gate_cache $root_name]} {
        dict set gate_cache $root_name [gate_inputs [$block findNet $root_name]]
    }
    set gates [dict get $gate_cache $root_name]
    if {[llength $gates] == 0} {
        error "clock_tree: no clock gate below $root_name for $macro_name"
    }
    lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach gate $gates {
        lassign $gate inst net
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set load_pins {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $best
        lappend load_pins [get_pins "[string map {\\ ""} $macro_name]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {double($pin_x) / $dbu - 1.0}] [expr {double($pin_y) / $dbu}]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins -location $location \
        -buffer_name clkbuf_macro -net_name clknet_macro
    incr hung
}
puts "clock_tree: $hung macros hung beside their clock gates"

for {set round 0} {$round < $macro_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set changes [balance_macros $macro_pins $macro_clock_tolerance]
    puts "clock_tree: macro balance round $round changed $changes macros"
    if {$changes == 0} {
        break
    }
}

# Even out the trees
detailed_placement
estimate_parasitics -placement
repair_clock_tree -no_timing -judge_by skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair slew, load and fan-out
# Cells moved for the tree leave long nets behind, the scan enable tree
# among them.
repair_design

# Repair setup and hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# Save
write_db $build_dir/clock_tree.odb
