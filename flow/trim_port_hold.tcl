# Port hold trim of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/repair_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Time the extracted wires
# Port delays count from the mean clock arrival, taken when the constraints
# are read, so they are read again over the wires.
define_process_corner -ext_model_index 0 X
set extraction_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc

# Find the buffers on a path and their delay
# A path's points give each pin's arrival; a buffer's delay is the arrival
# at its output less that at its input. Port buffers are dont_touch and
# stay.
proc path_buffers {path_end} {
    global block
    set buffers {}
    set last_pin ""
    set last_arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {[string match */Y $name] && [string match */A $last_pin]} {
            set inst_name [string range $name 0 end-2]
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend buffers [list $inst_name [expr {$arrival - $last_arrival}]]
            }
        }
        set last_pin $name
        set last_arrival $arrival
    }
    return $buffers
}

# Choose the buffers that hold no longer needs
# The input ports have a minimum delay of 0, so hold repair at FF pads
# their paths, and every picosecond of padding at FF costs about two at
# SS. Repair in earlier stages, on estimated wires and with whole cells,
# left up to 15 ps more than the hold margin on many slicer inputs. Where
# setup at SS lies under the aim, the largest buffers whose FF delay fits
# in the hold slack above the margin and a guard are taken out.
set port_setup_aim 20.0
set port_hold_guard 1.0

# Find a port's worst setup and hold path
# Slicer inputs start their paths, LLR outputs end them. The LLR outputs
# have a minimum output delay of 0 too, and with one library version at
# FF their padding bound setup at SS (run X6).
set trimmed_ports [concat [get_ports slc_soft*] [get_ports llr_out*]]
proc port_paths {port} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set setup_end [lindex [find_timing_paths $side $port -path_delay max] 0]
    set hold_end [lindex [find_timing_paths $side $port -path_delay min] 0]
    return [list $setup_end $hold_end]
}

set removals {}
set ports_trimmed 0
set ports_left 0
foreach port $trimmed_ports {
    lassign [port_paths $port] setup_end hold_end
    if {$setup_end eq "" || $hold_end eq ""} {
        error "trim_port_hold: no timed path from [get_full_name $port]"
    }
    set setup [get_property $setup_end slack]
    set hold [get_property $hold_end slack]
    if {$setup >= $port_setup_aim} {
        continue
    }
    set spare [expr {$hold - $hold_margin - $port_hold_guard}]
    set chosen {}
    foreach entry [lsort -real -decreasing -index 1 [path_buffers $hold_end]] {
        lassign $entry inst_name delay
        if {$delay <= $spare} {
            lappend chosen $inst_name
            set spare [expr {$spare - $delay}]
        }
    }
    if {[llength $chosen] > 0} {
        lappend removals {*}$chosen
        incr ports_trimmed
    } else {
        incr ports_left
        if {$ports_left <= 5} {
            puts [format "trim_port_hold: %s left, setup %.1f ps, hold %.1f ps, buffers %s" \
                [get_full_name $port] $setup $hold [path_buffers $hold_end]]
        }
    }
}
puts "trim_port_hold: $ports_left slicer and LLR ports under the setup aim keep their padding"
puts "trim_port_hold: [llength $removals] buffers on $ports_trimmed slicer and LLR ports to take out"

# Take a buffer out
# Its loads move to its input net, which loses its wires to be routed
# again. The resizer's remove_buffers refuses buffers next to the port
# buffers, which stay dont_touch, so the nets are joined here and the port
# buffer keeps its cell and place.
proc take_out_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
        error "trim_port_hold: [$inst getName] drives a port"
    }
    foreach iterm [$output_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        # Lift dont_touch on a port buffer only while its pin moves
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    if {[$output_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$output_net getWire]
    }
    odb::dbNet_destroy $output_net
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
}

# Take the buffers out and route their nets again
# No other wire moves.
if {[llength $removals] > 0} {
    global_route -start_incremental
    foreach inst_name $removals {
        take_out_buffer [$block findInst $inst_name]
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/trim_port_hold_drc.rpt -verbose 1 -spread_off_track
} else {
    # Leave an empty report: the router did not run, so it left no marker
    close [open $report_dir/trim_port_hold_drc.rpt w]
}

# Time the new wires
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc

# Give the remaining padding the SLVT flavour
# Per picosecond of delay at FF, an SLVT buffer costs about 1.65 ps at SS
# against 1.9 ps for RVT (the kit's Liberty, BUFx2 at light load), so a
# buffer that turns SLVT gives back about 9 ps at SS for 3.6 ps of hold at
# FF. The flavours share one footprint and pin shapes, so no wire moves.
# A port whose hold falls under the margin gets its buffers back.
proc slvt_master {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $master {_SL} faster]} {
        return ""
    }
    return $faster
}

set swaps [dict create]
foreach port $trimmed_ports {
    lassign [port_paths $port] setup_end hold_end
    if {[get_property $setup_end slack] >= $port_setup_aim} {
        continue
    }
    # Spend the hold slack above the margin, largest buffers first
    set spare [expr {[get_property $hold_end slack] - $hold_margin - $port_hold_guard}]
    foreach entry [lsort -real -decreasing -index 1 [path_buffers $hold_end]] {
        lassign $entry inst_name delay
        set inst [$block findInst $inst_name]
        set faster [slvt_master $inst]
        if {$faster eq ""} {
            continue
        }
        set cost [expr {$delay * 0.25}]
        if {$cost <= $spare} {
            dict lappend swaps [get_full_name $port] [list $inst_name [[$inst getMaster] getName]]
            replace_cell $inst_name $faster
            set spare [expr {$spare - $cost}]
        }
    }
}

# Undo the swaps of a port whose hold fell under the margin
set swapped 0
set undone 0
dict for {port_name entries} $swaps {
    set hold_end [lindex [port_paths [get_ports $port_name]] 1]
    if {[get_property $hold_end slack] < $hold_margin} {
        foreach entry $entries {
            replace_cell {*}$entry
            incr undone
        }
    } else {
        incr swapped [llength $entries]
    }
}
puts "trim_port_hold: $swapped hold buffers on [dict size $swaps] slicer and LLR ports made SLVT, $undone put back"

# Save
write_db $build_dir/trim_port_hold.odb

# Time the extracted wires
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc
report_worst_slack -max
report_worst_slack -min
report_design_area
