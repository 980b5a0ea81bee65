# DELAY reset ECO of lcal

# Read the release database
# RELEASE_BUILD holds the routed release 1.0 database, ECO_BUILD takes the
# ECO's database, views and reports.
source flow/settings.tcl
set release_dir $::env(RELEASE_BUILD)
set eco_dir $::env(ECO_BUILD)
set eco_reports $eco_dir/reports
file mkdir $eco_reports
read_views
read_db $release_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reset values of DELAY, release 1.0 and release 1.1
# Both the pending value and the value in use take them.
set old_reset 16
set new_reset 20
set value_registers {u_ctrl/delay_pending u_ctrl/delay_value}
set value_width 7
set reset_register u_clkgen/rst_qtr

# New cells and the prefix of their names
set or_master OR2x2_ASAP7_75t_R
set and_master AND2x2_ASAP7_75t_R
set inverter_master INVx1_ASAP7_75t_R
set eco_prefix eco1_
set cone_depth 4
set search_rows 6
set change_log {}

# Record a change for the report
# The database escapes the hierarchy separator and brackets in names.
proc log_change {text} {
    global change_log
    set text [string map {\\ ""} $text]
    lappend change_log $text
    puts "eco_delay_reset: $text"
}

# Find a register by its RTL name
# Synthesis keeps register names and appends the cell kind after a '$'.
# The database escapes the hierarchy separator and brackets.
proc find_register {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_delay_reset: [llength $found] registers match $prefix"
    }
    return [lindex $found 0]
}

# Return the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect the reset tree of a register
# Every net that buffers and inverters derive from the register's output,
# with 1 where the net is high in reset. An SDFH flop has only QN, so its
# own net is low in reset.
proc reset_tree {register} {
    set output [$register findITerm QN]
    set tree [dict create]
    set queue [list [list [$output getNet] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net high
        if {[dict exists $tree [$net getName]]} {
            continue
        }
        dict set tree [$net getName] $high
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [[$load findITerm Y] getNet] $high]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$load findITerm Y] getNet] [expr {1 - $high}]]
            }
        }
    }
    return $tree
}

# Find the reset net nearest to a register's D pin
# The search walks back through the logic in front of D, level by level,
# and stops at registers; the first net of the reset tree that it meets
# is the one that gives the register its reset value today.
proc reset_net_in_cone {register tree depth_limit} {
    global block
    set level [list [[$register findITerm D] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < $depth_limit} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[dict exists $tree [$net getName]]} {
                return [list $net [dict get $tree [$net getName]] $depth]
            }
            set driver [net_driver $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    error "eco_delay_reset: no reset net within $depth_limit levels of [$register getName]/D"
}

# Make an instance and a net
proc new_inst {master_name name} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_delay_reset: no cell $master_name"
    }
    return [odb::dbInst_create $block $master $name]
}
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# Drop a net's wires so that it is routed again
proc unroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# List the changed bits
# A bit whose reset value changes to 1 gets an OR with the reset; one that
# changes to 0 an AND with its complement.
set changed_bits {}
for {set bit 0} {$bit < $value_width} {incr bit} {
    if {((($old_reset ^ $new_reset) >> $bit) & 1) == 1} {
        lappend changed_bits [list $bit [expr {($new_reset >> $bit) & 1}]]
    }
}
log_change "DELAY reset $old_reset to $new_reset changes bits [lmap entry $changed_bits {lindex $entry 0}]"

# Find the registers and their reset nets
set tree [reset_tree [find_register $reset_register]]
set targets {}
foreach register_name $value_registers {
    foreach entry $changed_bits {
        lassign $entry bit value
        set register [find_register "$register_name\[$bit\]"]
        lassign [reset_net_in_cone $register $tree $cone_depth] reset_net high depth
        set driver [[net_driver [[$register findITerm D] getNet]] getInst]
        log_change "[$register getName]: D from [$driver getName] ([[$driver getMaster] getName]),\
            reset net [$reset_net getName] ([expr {$high ? "high" : "low"}] in reset) at depth $depth in front of D"
        lappend targets [list $register $value $reset_net $high]
    }
}

# Open the incremental global route
global_route -start_incremental

# Make the reset polarity that each gate needs
# An OR takes the reset high, an AND takes it low; an inverter is added
# once per reset net where the needed polarity is missing.
set polarity_nets [dict create]
set new_insts {}
set touched_nets {}
foreach target $targets {
    lassign $target register value reset_net high
    if {$value == $high} {
        dict set polarity_nets [$reset_net getName] $reset_net
        continue
    }
    set key "[$reset_net getName]_inverted"
    if {[dict exists $polarity_nets $key]} {
        continue
    }
    set inverter [new_inst $inverter_master ${eco_prefix}reset_inverter]
    set inverted [new_net ${eco_prefix}reset_inverted]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $inverted
    dict set polarity_nets $key $inverted
    lappend new_insts [list $inverter $register]
    lappend touched_nets $reset_net $inverted
    log_change "added [$inverter getName] ($inverter_master) on [$reset_net getName], output [$inverted getName]"
}

# Put a gate in front of each D pin
# The gate takes the old D net and the reset; the register's D pin moves
# to the gate's output.
foreach target $targets {
    lassign $target register value reset_net high
    set key [expr {$value == $high ? [$reset_net getName] : "[$reset_net getName]_inverted"}]
    set gate_reset [dict get $polarity_nets $key]
    set master [expr {$value ? $or_master : $and_master}]
    set base [regsub -all {[^A-Za-z0-9]+} [lindex [split [$register getName] \$] 0] _]
    set base [string trim $base _]
    set gate [new_inst $master ${eco_prefix}${base}_reset]
    set d_pin [$register findITerm D]
    set old_d [$d_pin getNet]
    set new_d [new_net ${eco_prefix}${base}_d]
    $d_pin disconnect
    $d_pin connect $new_d
    [$gate findITerm A] connect $old_d
    [$gate findITerm B] connect $gate_reset
    [$gate findITerm Y] connect $new_d
    lappend new_insts [list $gate $register]
    lappend touched_nets $old_d $new_d $gate_reset
    log_change "added [$gate getName] ($master): A [$old_d getName], B [$gate_reset getName], Y [$new_d getName] to [$register getName]/D"
}

# Find fill next to a point that a cell can take
# Fillers that abut in one row form a run; the run's part that starts
# nearest the point and is as wide as the cell is chosen. Rows up to
# search_rows away are searched.
proc fill_slot {x y width} {
    global block dbu search_rows
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set window [expr {$search_rows * $row_height}]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        if {abs($fy - $y) > $window || abs($fx - $x) > 4 * $window} {
            continue
        }
        dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
    }
    set best ""
    set best_distance ""
    dict for {row_y fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            set taken {}
            for {set index $first} {$index < $count && $end - $start < $width} {incr index} {
                lassign [lindex $fillers $index] fx fwidth finst
                if {$fx != $end} {
                    break
                }
                set end [expr {$fx + $fwidth}]
                lappend taken $finst
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $start $row_y [expr {$end - $start}] $taken]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco_delay_reset: no fill run of [expr {double($width) / $dbu}] um near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
    return $best
}

# Place each new cell in fill next to its load
# Only fillers make room; every other cell keeps its place. The part of a
# run that the cell leaves is filled again after routing.
foreach entry $new_insts {
    lassign $entry inst load
    set width [[$inst getMaster] getWidth]
    lassign [$load getLocation] load_x load_y
    lassign [fill_slot $load_x $load_y $width] slot_x slot_y slot_width fillers
    set orient [[lindex $fillers 0] getOrient]
    set removed [lmap filler $fillers {$filler getName}]
    foreach filler $fillers {
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus PLACED
    log_change [format "placed %s at (%.3f, %.3f) %s, %.2f um from %s; fillers taken out: %s" \
        [$inst getName] [expr {double($slot_x) / $dbu}] [expr {double($slot_y) / $dbu}] $orient \
        [expr {double(abs($slot_x - $load_x) + abs($slot_y - $load_y)) / $dbu}] [$load getName] $removed]
}
global_connect

# Route the touched nets again
# Only nets whose pins changed lose their wires; the router keeps the rest.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    unroute $net
}
log_change "nets routed again: [lmap net $touched_nets {$net getName}]"
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_reports/eco_route_drc.rpt -verbose 1 -spread_off_track

# Fill what the new cells left
filler_placement -prefix ${eco_prefix}fill_ $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
log_change "wiring faults after routing: $wiring_faults"

# Save
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
set report [open $eco_reports/eco_changes.txt w]
puts $report [join $change_log \n]
close $report

# Stream the GDS
# The register files have no layout and stay black boxes.
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
exec klayout -zz -r flow/stream_gds.py \
    -rd def_file=$eco_dir/final.def -rd gds=$eco_dir/final.gds \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd cells=[join $cell_gds] \
    -rd empty=[join $macro_masters |] >@ stdout 2>@ stderr
