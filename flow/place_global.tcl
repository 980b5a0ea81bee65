# Global placement of lcal

source flow/settings.tcl
read_views
read_db $build_dir/scan_swap.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set_placement_padding -instances [get_cells $lane_cells] -left $lane_padding -right $lane_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the only load of a net
# Returns the load's instance, or nothing where the net has a port or more
# than one load.
proc only_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Find the signal net on a cell's other side
proc other_net {inst output} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
            lappend nets [$iterm getNet]
        }
    }
    return [expr {[llength $nets] == 1 ? [lindex $nets 0] : ""}]
}

# Find the register of an edge port
# The register stands at the port or behind one single-load gate (the
# slicer's reset gate, the LLR's output inverter). Returns the flop and the
# gates that go with it: those on the port's side and the single-load gate
# in front of its D pin.
proc port_register {bterm} {
    set net [$bterm getNet]
    set flop ""
    set gates {}
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            if {[[$load getMaster] isSequential]} {
                set flop $load
            } elseif {[set output [other_net $load 1]] ne "" && [set next [only_load $output]] ne ""} {
                if {[[$next getMaster] isSequential]} {
                    set flop $next
                    lappend gates $load
                }
            }
        }
    } else {
        set driver [net_driver $net]
        if {$driver ne "" && [[$driver getMaster] isSequential]} {
            set flop $driver
        } elseif {$driver ne "" && [set input [other_net $driver 0]] ne ""} {
            set source [net_driver $input]
            if {$source ne "" && [[$source getMaster] isSequential]} {
                set flop $source
                lappend gates $driver
            }
        }
    }
    if {$flop eq ""} {
        return ""
    }
    set data [[$flop findITerm D] getNet]
    set front [net_driver $data]
    if {$front ne "" && [only_load $data] eq $flop && ![[$front getMaster] isSequential] && $front ni $gates} {
        lappend gates $front
    }
    return [list $flop $gates]
}

# Find the edge of a port
proc port_edge {bterm} {
    global core
    set box [$bterm getBBox]
    if {[$box xMax] <= [$core xMin]} {
        return west
    }
    if {[$box xMin] >= [$core xMax]} {
        return east
    }
    return ""
}

# Collect the port registers of each long edge
# Each entry holds the flop, its gates and the height of its pin.
set registers [dict create west {} east {}]
set missing [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
    set edge [port_edge $bterm]
    if {$edge eq "" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set found [port_register $bterm]
    if {$found eq ""} {
        dict incr missing $edge
        continue
    }
    set box [$bterm getBBox]
    dict lappend registers $edge [list {*}$found [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {edge entries} $registers {
    puts "place_global: $edge edge, [llength $entries] port registers, [dict get $missing $edge] ports without one"
    if {[llength $entries] == 0} {
        error "place_global: no port register found on the $edge edge"
    }
}

# Find the rows that cross a strip
# Returns a list of {y row} sorted by height; rows cut by macros are left
# out where they do not span the strip.
proc strip_rows {x0 x1} {
    global block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend rows [list [$box yMin] $row]
        }
    }
    return [lsort -integer -index 0 $rows]
}

# Tell whether a box is free of fixed cells
# Taps and end caps are the only cells placed before the port flops.
proc box_free {x0 y0 x1 y1} {
    global fixed_boxes
    foreach box $fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Find the x of a column slot
# Slots snap to the site grid away from the edge.
proc slot_x {edge column width} {
    global core dbu port_columns site_width
    set offset [expr {round([lindex $port_columns $column] * $dbu)}]
    if {$edge eq "east"} {
        set x [expr {[$core xMax] - $offset - $width}]
        return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    }
    set x [expr {[$core xMin] + $offset}]
    return [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
}

# List the slots to try for one flop
# The first column within a few rows of the pin comes first, then the
# other columns nearest first, then the first column further away.
proc slot_order {nearest row_count} {
    global port_columns port_column_rows
    set phases [list [list 0 0 $port_column_rows]]
    for {set column 1} {$column < [llength $port_columns]} {incr column} {
        lappend phases [list $column 0 $row_count]
    }
    lappend phases [list 0 [expr {$port_column_rows + 1}] $row_count]
    set order {}
    foreach phase $phases {
        lassign $phase column first last
        for {set step $first} {$step <= $last} {incr step} {
            foreach index [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
                if {$index >= 0 && $index < $row_count} {
                    lappend order [list $index $column]
                }
            }
        }
    }
    return $order
}

# Place one edge's port flops in columns
# Flops are taken in pin order; each takes the first free slot of its
# order, so that it lies level with its pin. Returns the strip's extent:
# the rows used and the far side of the columns used.
proc place_port_flops {edge entries} {
    global core dbu port_strip fixed_boxes site_width row_height
    set strip [expr {int(floor($port_strip * $dbu / $site_width)) * $site_width}]
    if {$edge eq "east"} {
        set rows [strip_rows [expr {[$core xMax] - $strip}] [$core xMax]]
    } else {
        set rows [strip_rows [$core xMin] [expr {[$core xMin] + $strip}]]
    }
    set fixed_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} &&
            ([$box xMax] > [$core xMax] - $strip || [$box xMin] < [$core xMin] + $strip)} {
            lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set taken [dict create]
    set lowest ""
    set highest ""
    set depth 0
    foreach entry [lsort -integer -index 2 $entries] {
        lassign $entry flop gates pin_y
        set width [[$flop getMaster] getWidth]
        set nearest [expr {int(round(double($pin_y - [lindex $rows 0 0]) / $row_height - 0.5))}]
        set placed 0
        foreach slot [slot_order $nearest [llength $rows]] {
            if {[dict exists $taken $slot]} {
                continue
            }
            lassign $slot index column
            dict set taken $slot 1
            lassign [lindex $rows $index] y row
            set x [slot_x $edge $column $width]
            if {[box_free $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "place_global: no column slot left for [$flop getName] on the $edge edge"
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set lowest [expr {$lowest eq "" ? $y : min($lowest, $y)}]
        set highest [expr {$highest eq "" ? $y + $row_height : max($highest, $y + $row_height)}]
        set far [expr {$edge eq "east" ? [$core xMax] - $x : $x + $width - [$core xMin]}]
        set depth [expr {max($depth, $far)}]
    }
    return [list $lowest $highest $depth]
}

# Measure the content of a strip
# Flops and their gates as they are, and one port buffer for each port.
proc strip_content {entries} {
    global dbu port_buffer_cell
    set area 0.0
    foreach entry $entries {
        lassign $entry flop gates
        foreach inst [concat [list $flop] $gates] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set buffer [[ord::get_db] findMaster $port_buffer_cell]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
    return [expr {$area + [llength $entries] * $buffer_area}]
}

# Fence each strip
# An exclusive region over the strip takes the port flops and their gates
# and keeps every other cell out; port buffers join the group once they
# exist. Its depth is that of the columns plus 1 um, or of the content at
# the strip's fill, whichever is deeper; a strip that would need more than
# 10 um stops the flow.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
dict for {edge entries} $registers {
    lassign [place_port_flops $edge $entries] lowest highest depth
    set height [expr {double($highest - $lowest) / $dbu}]
    set content [strip_content $entries]
    set wanted [expr {max(double($depth) / $dbu + 1.0, $content / $port_strip_fill / $height)}]
    set width [expr {int(ceil($wanted * $dbu / $site_width)) * $site_width}]
    set share_full [expr {100.0 * $content / $port_strip / $height}]
    set share_region [expr {100.0 * $content * $dbu / $width / $height}]
    puts [format "place_global: %s strip holds %.1f um2 over %.1f um, %.1f%% of %.0f um depth, %.1f%% of %.2f um" \
        $edge $content $height $share_full $port_strip $share_region [expr {double($width) / $dbu}]]
    if {$width > round($port_strip * $dbu)} {
        error "place_global: the $edge strip needs [format %.2f [expr {double($width) / $dbu}]] um, more than $port_strip um"
    }
    if {$edge eq "east"} {
        set box [list [expr {[$core xMax] - $width}] $lowest [$core xMax] $highest]
    } else {
        set box [list [$core xMin] $lowest [expr {[$core xMin] + $width}] $highest]
    }
    set region [odb::dbRegion_create $block ${edge}_ports]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${edge}_ports]
    set members 0
    foreach entry $entries {
        lassign $entry flop gates
        foreach inst [concat [list $flop] $gates] {
            $group addInst $inst
            incr members
        }
    }
    puts [format "place_global: %s region %.2f to %.2f um by %.2f to %.2f um, %d cells" $edge \
        [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}] \
        [expr {double([lindex $box 1]) / $dbu}] [expr {double([lindex $box 3]) / $dbu}] $members]
}

# Hold the divider at the clock root
# An inclusive region keeps the divider and its clock gates in a box at
# clk_sym's pin; clock tree and other cells may share the box.
set root_pin [[$block findBTerm clk_sym] getBBox]
set root_x [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]
lassign $clock_root_box root_width root_height
set half_sites [expr {int(round($root_width * $dbu / 2 / $site_width))}]
set root_rows [expr {int(round($root_height * $dbu / $row_height))}]
set root_x0 [expr {[$core xMin] + (($root_x - [$core xMin]) / $site_width - $half_sites) * $site_width}]
set root_box [list $root_x0 [$core yMin] [expr {$root_x0 + 2 * $half_sites * $site_width}] [expr {[$core yMin] + $root_rows * $row_height}]]
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$root_box
set group [odb::dbGroup_create $region clock_root]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $clock_root_cells {
        if {[string match $pattern $name]} {
            $group addInst $inst
            break
        }
    }
}
set root_members [llength [$group getInsts]]
if {$root_members == 0} {
    error "place_global: no cell matches the clock root's patterns"
}
puts [format "place_global: clock root region %.2f to %.2f um by %.2f to %.2f um, %d cells" \
    [expr {double([lindex $root_box 0]) / $dbu}] [expr {double([lindex $root_box 2]) / $dbu}] \
    [expr {double([lindex $root_box 1]) / $dbu}] [expr {double([lindex $root_box 3]) / $dbu}] $root_members]

# Place
# The target density and a final overflow of 5% aim below the 70% limit on
# any 10 um bin. The first pass sets its net weights from the slack at one
# overflow and moves cells for routes after that, which left registers
# between two distant stages where the late side is longer (g_map[17],
# -150 ps); a second, incremental pass weights the nets again from there.
global_placement -timing_driven -routability_driven -density $placement_density -overflow $placement_overflow
estimate_parasitics -placement
report_worst_slack -max
global_placement -incremental -timing_driven -routability_driven -density $placement_density -overflow $placement_overflow

# Free the port flops for legalisation
# Repair may resize them; the region still holds them in their strip.
dict for {edge entries} $registers {
    foreach entry $entries {
        [lindex $entry 0] setPlacementStatus PLACED
    }
}

# Save
estimate_parasitics -placement
report_worst_slack -max
write_db $build_dir/place_global.odb
