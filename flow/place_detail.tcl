# Detailed placement of lcal

source flow/settings.tcl
read_views
read_db $build_dir/place_spares.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set_placement_padding -instances [get_cells $lane_cells] -left $lane_padding -right $lane_padding
set block [ord::get_db_block]

# Buffer the ports
# The strips were sized for this buffer on each port.
buffer_ports -buffer_cell $port_buffer_cell

# Put the port buffers into their strips
# Each cell on a west or east port's net that is in no group yet is a new
# port buffer; it joins that edge's group, so that legalisation keeps it in
# the strip beside its pin and register.
set core [$block getCoreArea]
set joined [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    if {$net eq "NULL"} {
        continue
    } elseif {[$box xMax] <= [$core xMin]} {
        set group [$block findGroup west_ports]
    } elseif {[$box xMin] >= [$core xMax]} {
        set group [$block findGroup east_ports]
    } else {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            dict incr joined [$group getName]
        }
    }
}
puts "place_detail: port buffers joined $joined"

# Buffer scan_en
# buffer_ports passes over inputs under case analysis, and scan_en switches
# in shift mode, so it gets its port buffer by hand.
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_buffered

# Repair slew, load and fan-out
# scan_en reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Place of each unit
# Centroid and the box of the middle 90% of each unit's named cells
# (flops, clock gates, macros), in um from the core's lower left corner.
# Mappers, tables and lanes also give the share of their cells inside
# their phase's band: mapper i and table p serve phase i mod 8 and p,
# lane h phase h / 4; band b holds phases 2b and 2b + 1 from the north.
proc middle {values} {
    set values [lsort -real $values]
    set last [expr {[llength $values] - 1}]
    list [lindex $values [expr {int(0.05 * $last)}]] [lindex $values [expr {int(0.95 * $last)}]]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr {double([$core yMin]) / $dbu + $south_strip}]
set band_height [expr {(double([$core yMax]) / $dbu - $band_bottom) / $band_count}]
set unit_x [dict create]
set unit_y [dict create]
set unit_inside [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^([^/]+)/} $name -> unit]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - double([$core xMin]) / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict lappend unit_x $unit $x
    dict lappend unit_y $unit [expr {$y - double([$core yMin]) / $dbu}]
    set phase ""
    if {[regexp {^g_map\[(\d+)\]} $unit -> index]} {
        set phase [expr {$index % 8}]
    } elseif {[regexp {^g_table\[(\d+)\]} $unit -> index]} {
        set phase $index
    } elseif {[regexp {^g_lane\[(\d+)\]} $unit -> index]} {
        set phase [expr {$index / 4}]
    }
    if {$phase ne ""} {
        set top [expr {double([$core yMax]) / $dbu - ($phase / 2) * $band_height}]
        dict lappend unit_inside $unit [expr {$y <= $top && $y >= $top - $band_height}]
    }
}
set report [open $report_dir/unit_placement.txt w]
puts $report [format "%-22s %6s %8s %8s %17s %17s %8s" unit cells x_um y_um x_range_um y_range_um in_band]
foreach unit [lsort -dictionary [dict keys $unit_x]] {
    set xs [dict get $unit_x $unit]
    set ys [dict get $unit_y $unit]
    set count [llength $xs]
    set sum_x 0.0
    set sum_y 0.0
    foreach x $xs y $ys {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set inside -
    if {[dict exists $unit_inside $unit]} {
        set flags [dict get $unit_inside $unit]
        set inside [format "%.0f%%" [expr {100.0 * [llength [lsearch -all $flags 1]] / [llength $flags]}]]
    }
    puts $report [format "%-22s %6d %8.1f %8.1f %17s %17s %8s" $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [format "%.1f..%.1f" {*}[middle $xs]] [format "%.1f..%.1f" {*}[middle $ys]] $inside]
}
close $report

# Save
write_db $build_dir/place_detail.odb
write_def $build_dir/place_detail.def
