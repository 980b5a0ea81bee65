# Local placement density of lcal
# Fails where a bin is over 70% full (seen on a copy of the placed database
# whose cells were packed into one corner).

# Read the database
# CHECK_DB names it; the map goes to density_map.csv among the reports.
source flow/settings.tcl
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 70.0
set bin_size 10.0
set least_free 0.25

# Lay the bins over the core
# Bins are about 10 um square and tile the core exactly.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set columns [expr {max(1, int(round(double([$core dx]) / $dbu / $bin_size)))}]
set rows [expr {max(1, int(round(double([$core dy]) / $dbu / $bin_size)))}]
set bin_width [expr {double([$core dx]) / $dbu / $columns}]
set bin_height [expr {double([$core dy]) / $dbu / $rows}]

# Add a box's overlap with every bin it touches
proc add_box {array_name x0 y0 x1 y1} {
    upvar $array_name bins
    global core_llx core_lly bin_width bin_height columns rows
    set first_column [expr {max(0, int(floor(($x0 - $core_llx) / $bin_width)))}]
    set last_column [expr {min($columns - 1, int(floor(($x1 - $core_llx) / $bin_width)))}]
    set first_row [expr {max(0, int(floor(($y0 - $core_lly) / $bin_height)))}]
    set last_row [expr {min($rows - 1, int(floor(($y1 - $core_lly) / $bin_height)))}]
    for {set c $first_column} {$c <= $last_column} {incr c} {
        set bin_x0 [expr {$core_llx + $c * $bin_width}]
        set overlap_x [expr {min($x1, $bin_x0 + $bin_width) - max($x0, $bin_x0)}]
        for {set r $first_row} {$r <= $last_row} {incr r} {
            set bin_y0 [expr {$core_lly + $r * $bin_height}]
            set overlap_y [expr {min($y1, $bin_y0 + $bin_height) - max($y0, $bin_y0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set bins($c,$r) [expr {$bins($c,$r) + $overlap_x * $overlap_y}]
            }
        }
    }
}

# Sum cell area and blocked area per bin
# Macros with their halo and the area outside rows count as blocked; the
# density is cell area over the free area of the bin.
for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
        set cells($c,$r) 0.0
        set rowed($c,$r) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box rowed [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    add_box cells [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Write the map and find the fullest bin
set map [open $report_dir/density_map.csv w]
puts $map "column,row,x_um,y_um,free_um2,cell_um2,density_pct"
set worst 0.0
set worst_bin ""
set over 0
set judged 0
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
    for {set c 0} {$c < $columns} {incr c} {
        set free $rowed($c,$r)
        if {$free < $least_free * $bin_width * $bin_height} {
            continue
        }
        incr judged
        set density [expr {100.0 * $cells($c,$r) / $free}]
        puts $map [format "%d,%d,%.2f,%.2f,%.2f,%.2f,%.1f" $c $r [expr {$core_llx + $c * $bin_width}] \
            [expr {$core_lly + $r * $bin_height}] $free $cells($c,$r) $density]
        if {$density > $worst} {
            set worst $density
            set worst_bin [format "column %d row %d (x %.1f um, y %.1f um)" $c $r \
                [expr {$core_llx + $c * $bin_width}] [expr {$core_lly + $r * $bin_height}]]
        }
        if {$density > $limit} {
            incr over
        }
    }
}
close $map

# Verdict
puts [format "bins: %d x %d of %.2f x %.2f um, %d with rows on a quarter or more" $columns $rows $bin_width $bin_height $judged]
if {$judged == 0} {
    puts "FAIL: no bin could be judged"
    exit 1
}
if {$over > 0} {
    puts [format "FAIL: %d bins over %.0f%%, the fullest %.1f%% at %s" $over $limit $worst $worst_bin]
    exit 1
}
puts [format "pass: fullest bin %.1f%% at %s, within %.0f%%" $worst $worst_bin $limit]
exit 0
