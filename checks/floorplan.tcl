# Floorplan targets of the placed lcal
# Fails on a macro moved within 20 um of the east edge (seen on a copy of the
# placed database with g_ram[0] moved there), on utilisation outside its range,
# and on a port flop or divider clock gate moved away from its pin (seen on a
# copy with one LLR flop and u_half_gate moved to the core's centre).

# Read the database
# CHECK_DB names it; CHECK_UTIL_MIN and CHECK_UTIL_MAX bound the utilisation
# in percent, and CHECK_CHAINS is 1 once the design is placed and its chains
# are stitched.
source flow/settings.tcl
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Report one finding
proc finding {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} {
        incr failures
    }
}

# Measure utilisation
# Cells, taps and macros over the core; a flop that is not yet a scan flop
# counts at its scan twin's area.
proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        }
    }
    set used [expr {$used + [area_of $master]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area_of $master]}]
    }
}
set utilisation [expr {100.0 * $used / $core_area}]
finding [expr {$utilisation >= $::env(CHECK_UTIL_MIN) && $utilisation <= $::env(CHECK_UTIL_MAX)}] \
    [format "utilisation %.2f%% within %s%% to %s%%" $utilisation $::env(CHECK_UTIL_MIN) $::env(CHECK_UTIL_MAX)]
puts [format "utilisation without the spare cells %.2f%%, spare cells %.1f um2 (%.2f%% of the core)" \
    [expr {100.0 * ($used - $spare_area) / $core_area}] $spare_area [expr {100.0 * $spare_area / $core_area}]]

# Check the outline
# The core is the fixed outline of the settings; north-south is 1.2 times
# east-west, as the specification's outline is.
set width [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
set aspect_ratio 1.2
finding [expr {abs($height / $width - $aspect_ratio) <= 0.01}] \
    [format "core %.2f x %.2f um, north-south %.3f times east-west" $width $height [expr {$height / $width}]]
set site [[lindex [$block getRows] 0] getSite]
set fixed_width [expr {$core_sites * double([$site getWidth]) / $dbu}]
set fixed_height [expr {$core_rows * double([$site getHeight]) / $dbu}]
finding [expr {abs($width - $fixed_width) < 0.001 && abs($height - $fixed_height) < 0.001}] \
    [format "core equals the fixed outline of %.3f x %.3f um" $fixed_width $fixed_height]

# Check macros
# Every macro is placed, R0 (pins on the west edge, facing its channel) and
# at least the keep-out from the west and east core edges.
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set west_gap [expr {double([$box xMin]) / $dbu - $core_llx}]
    set east_gap [expr {$core_urx - double([$box xMax]) / $dbu}]
    set name [$inst getName]
    if {![$inst isPlaced] || [$inst getOrient] ne "R0"} {
        finding 0 "$name is [$inst getPlacementStatus] in [$inst getOrient], wanted placed in R0"
    }
    if {$west_gap < $edge_keepout || $east_gap < $edge_keepout} {
        finding 0 [format "%s lies %.2f um from the west and %.2f um from the east core edge" $name $west_gap $east_gap]
    }
}
finding [expr {$macros > 0}] "$macros macros checked for placement, orientation and keep-out"

# Check pin sides and layers
# slc_soft on the west, llr_out and dec_flip on the east, every other pin on
# the south; clk_sym at the centre of the south edge.
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted south
    if {[string match slc_soft* $name]} {
        set wanted west
    } elseif {[string match llr_out* $name] || [string match dec_flip* $name]} {
        set wanted east
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            set distances [dict create west $x east [expr {$die_urx - $x}] south $y north [expr {$die_ury - $y}]]
            set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
            if {$side ne $wanted} {
                incr wrong_side
                puts "  $name on the $side edge, wanted $wanted"
            }
            set layers [expr {$wanted eq "south" ? [list {*}$south_pin_layers $clock_pin_layer] : $side_pin_layers}]
            if {$layer ni $layers} {
                incr wrong_layer
                puts "  $name on $layer, wanted one of $layers"
            }
            if {$name eq "clk_sym"} {
                set offset [expr {abs($x - $die_urx / 2.0)}]
                finding [expr {$offset <= $south_pin_pitch}] [format "clk_sym %.2f um from the south edge's centre" $offset]
            }
        }
    }
}
finding [expr {$wrong_side == 0}] "$wrong_side pins on a wrong edge"
finding [expr {$wrong_layer == 0}] "$wrong_layer pins on a wrong layer"

# Check the routing layers against the limits
set limits [open signoff/lcal.limits.toml r]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_signal
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
finding [expr {[lindex [split $signal_layers -] end] eq $limit_signal && $top_signal_layer eq $limit_signal}] \
    "signal layers $signal_layers end at the specification's $limit_signal"
finding [expr {[lindex [split $clock_layers -] end] eq $limit_signal}] "clock layers $clock_layers end at $limit_signal"
finding [expr {$top_supply_layer eq $limit_supply}] "supply pins on $top_supply_layer, the specification's $limit_supply"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
finding [expr {$supply_pin_layers eq $limit_supply}] "block supply pins on {$supply_pin_layers}"

# Measure the distance from a pin to a cell
# Manhattan distance from the pin's centre to the cell's centre, in um.
proc pin_distance {bterm inst} {
    global dbu
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) / 2.0}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax])) / 2.0}]
    expr {($dx + $dy) / $dbu}
}

# Find the register of a long-edge port
# An input is followed through nets of a single load, an output back
# through cells of a single input, for at most three cells.
proc edge_register {bterm} {
    set net [$bterm getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set next "NULL"
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} {
                return ""
            }
            set inst [[lindex $loads 0] getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set next [$iterm getNet]
                }
            }
        } else {
            set inst ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
            if {$inst eq ""} {
                return ""
            }
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
        }
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set net $next
    }
    return ""
}

# Check the port registers
# Every slicer, LLR and mask port has its flop within the port strip's
# 10 um of its pin.
proc check_port_registers {} {
    global block port_strip
    set far 0
    set found 0
    set missing 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(slc_soft|llr_out|dec_flip)\[} [$bterm getName]]} {
            continue
        }
        set flop [edge_register $bterm]
        if {$flop eq ""} {
            incr missing
            continue
        }
        incr found
        set distance [pin_distance $bterm $flop]
        set farthest [expr {max($farthest, $distance)}]
        if {![$flop isPlaced] || $distance > $port_strip} {
            incr far
            if {$far <= 5} {
                puts [format "  %s: %s %.2f um from its pin" [$bterm getName] [$flop getName] $distance]
            }
        }
    }
    finding [expr {$found > 0 && $missing == 0}] "$found port registers found, $missing ports without one"
    finding [expr {$far == 0}] [format "%d port registers unplaced or beyond %.1f um of their pin, the farthest %.2f um" \
        $far $port_strip $farthest]
}

# Check the clock root
# The divider's clock gates lie within 10 um of clk_sym's pin.
proc check_clock_root {} {
    global block
    set root_pin [$block findBTerm clk_sym]
    set gates 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match u_clkgen/u_*_gate/* $name] && [string match ICG* [[$inst getMaster] getName]]} {
            incr gates
            set distance [pin_distance $root_pin $inst]
            finding [expr {[$inst isPlaced] && $distance <= 10.0}] [format "%s %.2f um from clk_sym's pin" $name $distance]
        }
    }
    finding [expr {$gates == 2}] "$gates divider clock gates found"
}

# Trace a net to the cell behind its buffers
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Check the scan chains
# Every scan flop has SI and SE connected, and each scan output is driven by
# a scan flop behind its port buffer.
proc check_chains {} {
    global block scan_chain_count
    set open_pins 0
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
            foreach pin {SI SE} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                    incr open_pins
                }
            }
        }
    }
    finding [expr {$flops > 0 && $open_pins == 0}] "$flops scan flops, $open_pins open SI or SE pins"
    set driven 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set cell [source_cell [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$cell ne "" && [string match SDFH* [[$cell getMaster] getName]]} {
            incr driven
        }
    }
    finding [expr {$driven == $scan_chain_count}] "$driven of $scan_chain_count scan outputs driven by a scan flop"
}
if {$::env(CHECK_CHAINS)} {
    check_chains
    check_port_registers
    check_clock_root
} else {
    puts "skip: scan chains, port registers and clock root, not yet placed"
}

# Verdict
if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
