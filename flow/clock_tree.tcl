# Clock tree of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/place_detail.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the port buffers
# Sign-off wants a buffer at every port that switches, and setup repair
# takes out buffers that it finds on a path. Each buffer on a port's net is
# marked dont_touch here, which every later stage keeps. An input's net up
# to its port buffer is kept as well, so that hold repair pads behind the
# port buffer: an RVT hold buffer at the pin, driven by the port's slow
# edge, left slc_soft[80] with 22.4 ps between setup at SS and hold at FF,
# against 25.7 ps or more at every other slicer input (run H2).
set kept 0
set kept_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr kept
            if {[$bterm getIoType] eq "INPUT" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr kept_nets
            }
        }
    }
}
puts "clock_tree: $kept port buffers and $kept_nets input nets up to their port buffers kept"

# Gather the loads behind a net's buffers onto the net
# Repair built the net's fan-out from buffers and pairs of inverters. These
# are taken out; loads behind an even number of inverters join the net, the
# others a net of their own, which one inverter drives from the net.
proc gather_loads {net inverter_cell} {
    global block dbu
    set pending [list [list $net 0]]
    set count 0
    set inverse_loads {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
                set next [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$inverted ^ [string match INV* $master]}]]
                }
                continue
            }
            if {$inverted} {
                lappend inverse_loads $iterm
            } elseif {$current ne $net} {
                $iterm connect $net
            }
            incr count
        }
        if {$current ne $net} {
            odb::dbNet_destroy $current
        }
    }
    if {[llength $inverse_loads] > 0} {
        set inverse [odb::dbNet_create $block "[$net getName]_inverse"]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] "[$net getName]_inverter"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverse
        lassign [[lindex $inverse_loads 0] getAvgXY] found x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        foreach iterm $inverse_loads {
            $iterm connect $inverse
        }
    }
    return [list $count [llength $inverse_loads]]
}

# Split pins into groups by location
# Columns of equal count across x, then runs of at most size pins up y.
proc location_groups {iterms size} {
    set count [llength $iterms]
    set columns [expr {max(1, int(round(sqrt(double($count) / $size))))}]
    set placed [lmap iterm $iterms { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
    set placed [lsort -integer -index 1 $placed]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set groups {}
    for {set start 0} {$start < $count} {incr start $per_column} {
        set column [lsort -integer -index 2 [lrange $placed $start [expr {$start + $per_column - 1}]]]
        set runs [expr {int(ceil(double([llength $column]) / $size))}]
        set per_run [expr {int(ceil(double([llength $column]) / $runs))}]
        for {set first 0} {$first < [llength $column]} {incr first $per_run} {
            lappend groups [lrange $column $first [expr {$first + $per_run - 1}]]
        }
    }
    return $groups
}

# Build a buffer tree on a net
# The first level puts one leaf buffer at the middle of each group of loads;
# each later level groups the buffers below it, until the net's driver has
# few loads.
proc build_buffer_tree {net leaf_cell leaf_size cell size prefix} {
    global dbu
    set buffers 0
    set level_cell $leaf_cell
    set level_size $leaf_size
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] <= $size} {
            break
        }
        foreach group [location_groups $loads $level_size] {
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach entry $group {
                lassign $entry iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set inst [$iterm getInst]
                lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
            }
            set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
            insert_buffer -buffer_cell $level_cell -load_pins $pins -location $location \
                -buffer_name $prefix -net_name $prefix
            incr buffers
        }
        set level_cell $cell
        set level_size $size
    }
    return $buffers
}

# Build the scan enable tree
# The functional constraints hold scan_en at 0, and repair leaves such
# nets with all their loads, so the enable reached its flops late in shift.
# The tree replaces whatever repair put on the net, and stays dont_touch
# through every later repair.
set scan_leaf_cell BUFx4f_ASAP7_75t_R
set scan_leaf_size 24
set scan_tree_cell BUFx8_ASAP7_75t_R
set scan_tree_size 8
set scan_inverter_cell INVx2_ASAP7_75t_R
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_root ""
foreach iterm [$scan_port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_root [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_root eq ""} {
    error "clock_tree: scan_en has no port buffer"
}
lassign [gather_loads $scan_root $scan_inverter_cell] scan_loads scan_inverse_loads
set scan_buffers [build_buffer_tree $scan_root $scan_leaf_cell $scan_leaf_size \
    $scan_tree_cell $scan_tree_size scan_en_tree]
set scan_inverse [$block findNet "[$scan_root getName]_inverse"]
if {$scan_inverse ne "NULL"} {
    incr scan_buffers [build_buffer_tree $scan_inverse $scan_leaf_cell $scan_leaf_size \
        $scan_tree_cell $scan_tree_size scan_en_tree]
    [$block findInst "[$scan_root getName]_inverter"] setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[string match scan_en_tree* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "clock_tree: scan_en tree of $scan_buffers buffers over $scan_loads loads, $scan_inverse_loads of them inverted"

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

# Detach the spare flops' clock pins
# The spare flops carry no data, so the tree builder need not balance
# them; they join a leaf of their domain once the tree is built. On the
# root nets they took part in clustering (runs X1 and X2).
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    lappend spare_flops [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "clock_tree: [llength $spare_flops] spare flop clock pins detached"

# Build the trees
# One call builds clk_sym, both gated branches behind the divider's clock
# gates, and clk_ring. The trunk is SLVT like the rest of the tree.
clock_tree_synthesis -buf_list [list $clock_trunk_buffer {*}$clock_buffers] -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
report_cts

# Move the clk_sym root to its pin
# The tree builder puts the root at the middle of its loads, up to 35 um
# from the pin, so the port's weak outside driver charged that wire with a
# slew of 110 ps. At the pin the root drives the wire instead.
set clock_port [$block findBTerm clk_sym]
set pin_box [$clock_port getBBox]
set root ""
foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
set root_box [$root getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax] - [$root_box getDX]) / 2}]
$root setLocation $root_x [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
puts "clock_tree: [$root getName] moved to the clk_sym pin"

# Hang the divider on the root
# The divider flops and its clock gates belong at the root, so that both
# divided clocks branch from clk_sym there. The tree builder may cluster
# them behind a leaf buffer of their own, which delays clk_half, clk_qtr
# and the dividers by one buffer (+19 ps of source latency, seen once the
# spare flops had joined clk_sym).
set root_net [[$root findITerm Y] getNet]
set rehung 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set matched 0
    foreach pattern $clock_root_cells {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $root_net} {
        continue
    }
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match clkbuf* [$leaf getName]] || [[$leaf findITerm A] getNet] ne $root_net} {
        continue
    }
    $clock_pin connect $root_net
    incr rehung
    if {[llength [[[$leaf findITerm Y] getNet] getITerms]] == 1} {
        set leaf_net [[$leaf findITerm Y] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
puts "clock_tree: $rehung divider cells moved from a leaf buffer to the root net"

# Take out a buffer under the root that drives one clock buffer alone
# Once the divider cells hang on the root, the leaf buffer that the tree
# builder gave them can be left driving the trunk alone, 27 um from the
# root at the pin: one more level ahead of every clk_sym register (the
# trunk below it is clocked 25 ps later at SS). The root drives that wire
# itself.
set repeaters 0
foreach iterm [$root_net getITerms] {
    set buffer [$iterm getInst]
    if {$buffer eq $root || ![string match clkbuf* [$buffer getName]]} {
        continue
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach load [$buffer_net getITerms] {
        if {[$load getInst] ne $buffer} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1 || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $root_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr repeaters
}
puts "clock_tree: $repeaters single-load buffers under the clk_sym root taken out"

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

# Find the leaf nets below a clock net
# The walk passes buffers and inverters of the tree and stops at clock
# gates; a leaf net is driven by one of the tree builder's leaf buffers
# and drives the clock pin of at least one flop. A net higher up that
# drives a flop put spare flops up to 170 ps early (run X3).
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        set is_leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                set is_leaf 1
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        set driver [$current getFirstOutput]
        if {$is_leaf && $current ne $net && $driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Tell a leaf net's clock and arrival
# Taken at the clock pin of the first flop that the net drives.
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
            set pin [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                return ""
            }
            return [list [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
        }
    }
    return ""
}

# Hang each spare flop on the nearest leaf of its domain
# Nearest by the leaf buffer's place; an ungated leaf keeps the flop free
# of any enable. Only leaves whose flops are clocked within the tolerance
# of their clock's mean arrival qualify, since some leaves of a gated
# domain sit at the clock gates' level, 170 ps early (runs X3 and X4).
# Only 14 clk_qtr leaves qualify, and a spare flop 158 um from the nearest
# put 40 ps on that leaf's registers (run X4); a flop with no qualifying
# leaf within 20 um takes the nearest leaf of its domain instead.
# Pick the leaf nearest to a place
proc nearest_leaf {leaves flop_x flop_y} {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set leaf_cache [dict create]
set any_leaf_cache [dict create]
set mean_cache [dict create]
set spare_leaf_reach [expr {round(20.0 * $dbu)}]
set spare_leaf_tolerance 10.0
set farthest_leaf 0
foreach entry $spare_flops {
    lassign $entry iterm root_name
    if {![dict exists $leaf_cache $root_name]} {
        set leaves {}
        set all_leaves {}
        foreach leaf [leaf_nets [$block findNet $root_name]] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
            lappend all_leaves [list $leaf $x $y]
            set timing [leaf_arrival $leaf]
            if {$timing eq ""} {
                continue
            }
            lassign $timing clock arrival
            if {![dict exists $mean_cache $clock]} {
                dict set mean_cache $clock [register_mean_arrival $clock]
            }
            if {abs($arrival - [dict get $mean_cache $clock]) > $spare_leaf_tolerance} {
                continue
            }
            lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
            lappend leaves [list $leaf $x $y]
        }
        if {[llength $leaves] == 0 || [llength $all_leaves] == 0} {
            error "clock_tree: no leaf net below $root_name near its clock's mean for [[$iterm getInst] getName]"
        }
        puts "clock_tree: [llength $leaves] of [llength $all_leaves] leaves below $root_name within $spare_leaf_tolerance ps of their clock's mean"
        dict set leaf_cache $root_name $leaves
        dict set any_leaf_cache $root_name $all_leaves
    }
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    lassign [nearest_leaf [dict get $leaf_cache $root_name] $flop_x $flop_y] best best_distance
    if {$best_distance > $spare_leaf_reach} {
        lassign [nearest_leaf [dict get $any_leaf_cache $root_name] $flop_x $flop_y] best best_distance
    }
    $iterm connect $best
    set farthest_leaf [expr {max($farthest_leaf, $best_distance)}]
}
puts [format "clock_tree: %d spare flops hung on the nearest leaf of their domain, the farthest %.1f um away" \
    [llength $spare_flops] [expr {double($farthest_leaf) / $dbu}]]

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

# Find an instance by its name as the timer writes it
proc find_named_inst {name} {
    global block
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "clock_tree: no instance $name"
}

# Take a buffer out of a clock net
proc take_out_clock_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Tell how far a divided clock's registers lead clk_sym's at FF
# Means at the fast corner, midway between early and late, as the port
# budgets take them.
proc divided_clock_lead {clock} {
    global sym_fast_mean
    estimate_parasitics -placement
    return [expr {$sym_fast_mean - [mean_clock_arrival $clock fast]}]
}

# Line up the divided clocks with clk_sym
# In shift mode every register but the ring's is clocked from clk_sym, and
# the port budgets count from the mean arrival of all of them. clk_half
# came 13 ps ahead of clk_sym at FF (run REL2.0), which moved that mean
# 2.6 ps earlier and took as much from hold at the slicer inputs in shift.
# A buffer behind a divided clock's gate delays its whole domain. Each
# candidate cell is tried there, and the one that leaves the domain's mean
# nearest clk_sym's at FF is kept if it gains more than the tolerance.
set divided_clock_gates {clk_half u_clkgen/u_half_gate/u_icg clk_qtr u_clkgen/u_qtr_gate/u_icg}
set divided_clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set divided_clock_tolerance 2.0
set divided_clock_rounds 3
set sym_fast_mean [mean_clock_arrival clk_sym fast]
dict for {clock gate_name} $divided_clock_gates {
    set lead [divided_clock_lead $clock]
    puts [format "clock_tree: %s leads clk_sym by %.1f ps at FF" $clock $lead]
    for {set round 0} {$round < $divided_clock_rounds} {incr round} {
        set best ""
        set best_lead $lead
        foreach cell $divided_clock_cells {
            set gate_net [[[find_named_inst $gate_name] findITerm GCLK] getNet]
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ ""} [$gate_net getName]]] \
                -buffer_name clkbuf_divided -net_name clknet_divided]
            set trial [divided_clock_lead $clock]
            puts [format "clock_tree: %s behind %s leads clk_sym by %.1f ps at FF" $cell $clock $trial]
            if {abs($trial) < abs($best_lead)} {
                set best $cell
                set best_lead $trial
            }
            take_out_clock_buffer [find_named_inst [get_full_name $buffer]]
        }
        if {$best eq "" || abs($lead) - abs($best_lead) <= $divided_clock_tolerance} {
            break
        }
        set gate_net [[[find_named_inst $gate_name] findITerm GCLK] getNet]
        insert_buffer -buffer_cell $best -net [get_nets [string map {\\ ""} [$gate_net getName]]] \
            -buffer_name clkbuf_divided -net_name clknet_divided
        set lead [divided_clock_lead $clock]
        puts [format "clock_tree: a %s behind the gate of %s leaves a lead of %.1f ps at FF" $best $clock $lead]
    }
}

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
