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
# in the hold slack above the floor are taken out.
# The floor is the hold margin and a guard. A floor of 9.0 ps gave the
# worst slicer input no more setup and left the flow's hold at 8.4 ps,
# since the rerouted wires differ from the estimate (run H4).
set port_setup_aim 20.0
set port_hold_floor [expr {$hold_margin + 0.5}]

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
    set spare [expr {$hold - $port_hold_floor}]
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
# buffer that turns SLVT gives back setup at SS for less hold at FF. The
# flavours share one footprint and pin shapes, so no wire moves. Each swap
# is timed at once and undone if the port's hold falls under the floor.
# An estimate of the cost from the buffer's delay alone left the eight
# slicer inputs with two BUFx4 at the pin unswapped, at +9.9 ps of setup
# at SS and +14.3 ps of hold at FF (run REL2.0).

# List a buffer's faster flavours, fastest first
# LVT lies between RVT and SLVT, so it serves where the SLVT swap would
# take the port's hold under the floor (run H2).
proc faster_masters {inst} {
    set master [[$inst getMaster] getName]
    set faster {}
    if {[regsub {_(R|L)$} $master {_SL} slvt]} {
        lappend faster $slvt
    }
    if {[regsub {_R$} $master {_L} lvt]} {
        lappend faster $lvt
    }
    return $faster
}

# Swap the buffers on a hold path to faster flavours
# paths is a command that returns the worst setup and hold path ends of a
# port or an endpoint. Only a buffer that drives one pin is taken, so that
# no other end's hold moves unseen. Returns the swaps kept and undone.
proc speed_up_buffers {paths} {
    global block port_hold_floor port_setup_aim
    set kept_count 0
    set undone 0
    lassign [{*}$paths] setup_end hold_end
    foreach entry [lsort -real -decreasing -index 1 [path_buffers $hold_end]] {
        lassign $entry inst_name delay
        set inst [$block findInst $inst_name]
        if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
            continue
        }
        set slower [[$inst getMaster] getName]
        set kept ""
        foreach faster [faster_masters $inst] {
            replace_cell $inst_name $faster
            lassign [{*}$paths] setup_end hold_end
            if {[get_property $hold_end slack] >= $port_hold_floor} {
                set kept $faster
                break
            }
            replace_cell $inst_name $slower
            incr undone
        }
        lassign [{*}$paths] setup_end hold_end
        if {$kept eq ""} {
            continue
        }
        incr kept_count
        if {[get_property $setup_end slack] >= $port_setup_aim} {
            break
        }
    }
    return [list $kept_count $undone]
}

set swapped 0
set undone 0
set swapped_ports 0
foreach port $trimmed_ports {
    lassign [port_paths $port] setup_end hold_end
    if {[get_property $setup_end slack] >= $port_setup_aim} {
        continue
    }
    lassign [speed_up_buffers [list port_paths $port]] kept_count undone_count
    incr swapped $kept_count
    incr undone $undone_count
    if {$kept_count > 0} {
        incr swapped_ports
    }
}
puts "trim_port_hold: $swapped hold buffers on $swapped_ports slicer and LLR ports made LVT or SLVT, $undone swaps undone"

# Find an endpoint's worst setup and hold path
proc endpoint_paths {pin} {
    set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set hold_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    return [list $setup_end $hold_end]
}

# Speed up hold buffers on the other ends under the setup aim
# Hold repair after routing times FF alone and cannot see setup at SS.
# It put a BUFx2 (RVT) at the D pin of a mapper product register, whose
# setup at SS then came to +10.3 ps (run H2).
set bound_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $port_setup_aim]
set swapped 0
set undone 0
set swapped_ends 0
foreach path_end $bound_ends {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} {
        continue
    }
    lassign [speed_up_buffers [list endpoint_paths $pin]] kept_count undone_count
    incr swapped $kept_count
    incr undone $undone_count
    if {$kept_count > 0} {
        incr swapped_ends
    }
}
puts "trim_port_hold: [llength $bound_ends] ends under the setup aim; $swapped hold buffers on $swapped_ends of them made LVT or SLVT, $undone swaps undone"

# Save
write_db $build_dir/trim_port_hold.odb

# Time the extracted wires
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc
report_worst_slack -max
report_worst_slack -min
report_design_area
