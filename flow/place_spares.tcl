# Spare-cell islands of lcal

source flow/settings.tcl
read_views
read_db $build_dir/scan_stitch.odb
read_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Convert between um and database units
proc to_dbu {um} {
    global dbu
    expr {int(round($um * $dbu))}
}
proc to_um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Measure Manhattan distance from a point to a box
proc box_distance {x y box} {
    lassign $box xl yl xh yh
    set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0)}]
    set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0)}]
    expr {$dx + $dy}
}

# Tell whether two boxes overlap
proc boxes_overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

# Collect the row pieces by height
# Rows are cut under the macros, so one height may hold several pieces.
set row_pieces [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $row_pieces]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin_x [[lindex [$block getRows] 0] getBBox]
set row_origin_x [$row_origin_x xMin]

# Collect the places that islands keep clear of
# Macros with their halo and a margin, the port strips, and the clock
# root with room for the divider's clock gates and the first tree levels.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin_x [to_dbu [expr {$macro_halo_x + $spare_macro_margin}]]
        set margin_y [to_dbu [expr {$macro_halo_y + $spare_macro_margin}]]
        lappend keep_out [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
            [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
}
foreach region [$block getRegions] {
    set margin [to_dbu [expr {[$region getName] eq "clock_root" ? $spare_root_margin : $spare_strip_margin}]]
    foreach box [$region getBoundaries] {
        lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
puts "place_spares: [llength $keep_out] keep-out boxes (macros, port strips, clock root)"

# Index the fixed cells by row
# Taps stand every 25 um along each row, and an island must not cover one.
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Measure the island's two rows
# The flops, the XOR and the tie cell fill the lower row, the gates the
# upper one.
set row_widths {}
foreach row $spare_rows {
    set width 0
    foreach {role master} $row {
        incr width [[$db findMaster $master] getWidth]
    }
    lappend row_widths $width
}
set island_width [tcl::mathfunc::max {*}$row_widths]
puts "place_spares: island [to_um $island_width] x [to_um [expr {2 * $row_height}]] um"

# Map the density of 10 um bins
# The bins are those of the flow's density check, which bounds every bin
# to 70% at placement. Cells count at their global placement, rows give
# the free area. An island may not take a bin over the bin limit.
set core_box [$block getCoreArea]
set bin_columns [expr {int(round(double([$core_box dx]) / $dbu / 10.0))}]
set bin_lines [expr {int(round(double([$core_box dy]) / $dbu / 10.0))}]
set bin_width [expr {double([$core_box dx]) / $bin_columns}]
set bin_height [expr {double([$core_box dy]) / $bin_lines}]
proc add_to_bins {name box} {
    upvar #0 $name bins
    global core_box bin_width bin_height bin_columns bin_lines
    lassign $box xl yl xh yh
    set c0 [expr {max(0, int(($xl - [$core_box xMin]) / $bin_width))}]
    set c1 [expr {min($bin_columns - 1, int(($xh - [$core_box xMin]) / $bin_width))}]
    set r0 [expr {max(0, int(($yl - [$core_box yMin]) / $bin_height))}]
    set r1 [expr {min($bin_lines - 1, int(($yh - [$core_box yMin]) / $bin_height))}]
    for {set c $c0} {$c <= $c1} {incr c} {
        for {set r $r0} {$r <= $r1} {incr r} {
            set bxl [expr {[$core_box xMin] + $c * $bin_width}]
            set byl [expr {[$core_box yMin] + $r * $bin_height}]
            set dx [expr {min($xh, $bxl + $bin_width) - max($xl, $bxl)}]
            set dy [expr {min($yh, $byl + $bin_height) - max($yl, $byl)}]
            if {$dx > 0 && $dy > 0} {
                set bins($c,$r) [expr {$bins($c,$r) + double($dx) * $dy}]
            }
        }
    }
}
for {set c 0} {$c < $bin_columns} {incr c} {
    for {set r 0} {$r < $bin_lines} {incr r} {
        set bin_cells($c,$r) 0.0
        set bin_rows($c,$r) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_to_bins bin_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    add_to_bins bin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether an island keeps its bins under the limit
# A bin takes the island's share of it on top of its cells. Legalisation
# and repair raised release 1.0's bins by up to 5.3 points from global
# placement, and the narrow bins beside the delay macros, with under half
# a bin of rows, by up to 7.1 points; so each class has its own limit
# under the density check's 70%. Without it the ring island took such a
# bin from 60.9% at global placement to 70.3% (run X9).
proc bins_allow {box} {
    global spare_bin_limit spare_narrow_bin_limit core_box bin_width bin_height bin_columns bin_lines
    upvar #0 bin_cells cells bin_rows rows
    lassign $box xl yl xh yh
    set c0 [expr {max(0, int(($xl - [$core_box xMin]) / $bin_width))}]
    set c1 [expr {min($bin_columns - 1, int(($xh - [$core_box xMin]) / $bin_width))}]
    set r0 [expr {max(0, int(($yl - [$core_box yMin]) / $bin_height))}]
    set r1 [expr {min($bin_lines - 1, int(($yh - [$core_box yMin]) / $bin_height))}]
    for {set c $c0} {$c <= $c1} {incr c} {
        for {set r $r0} {$r <= $r1} {incr r} {
            set bxl [expr {[$core_box xMin] + $c * $bin_width}]
            set byl [expr {[$core_box yMin] + $r * $bin_height}]
            set dx [expr {min($xh, $bxl + $bin_width) - max($xl, $bxl)}]
            set dy [expr {min($yh, $byl + $bin_height) - max($yl, $byl)}]
            if {$dx <= 0 || $dy <= 0 || $rows($c,$r) <= 0} {
                continue
            }
            set limit [expr {$rows($c,$r) < 0.5 * $bin_width * $bin_height ? $spare_narrow_bin_limit : $spare_bin_limit}]
            if {100.0 * ($cells($c,$r) + double($dx) * $dy) / $rows($c,$r) > $limit} {
                return 0
            }
        }
    }
    return 1
}

# Tell whether an island fits with its lower left corner at x, row y
proc island_fits {x y} {
    global row_pieces fixed_by_row keep_out island_width row_height islands
    set box [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]
    foreach other [concat $keep_out [dict values $islands]] {
        if {[boxes_overlap $box $other]} {
            return 0
        }
    }
    foreach row_y [list $y [expr {$y + $row_height}]] {
        if {![dict exists $row_pieces $row_y]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $row_pieces $row_y] {
            lassign $piece low high
            if {$x >= $low && $x + $island_width <= $high} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $fixed_by_row $row_y]} {
            foreach span [dict get $fixed_by_row $row_y] {
                lassign $span low high
                if {$x < $high && $low < $x + $island_width} {
                    return 0
                }
            }
        }
    }
    return [bins_allow $box]
}

# Find the free place nearest to a point
# Candidates lie on the site grid and on pairs of rows, searched outwards
# up to the search reach; the first fit at the least Manhattan distance
# wins.
proc find_place {x y} {
    global row_heights row_height site_width row_origin_x spare_search island_width
    set reach [to_dbu $spare_search]
    set x0 [expr {$x - $island_width / 2}]
    set best ""
    set best_distance [expr {2 * $reach + 1}]
    set rows {}
    foreach row_y $row_heights {
        lappend rows [list [expr {abs($row_y + $row_height - $y)}] $row_y]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row_y
        if {$dy > $reach || $dy >= $best_distance} {
            break
        }
        set steps [expr {($reach - $dy) / $site_width}]
        for {set step 0} {$step <= $steps} {incr step} {
            if {$dy + $step * $site_width >= $best_distance} {
                break
            }
            foreach sign {1 -1} {
                set candidate [expr {$x0 + $sign * $step * $site_width}]
                set candidate [expr {$row_origin_x + (($candidate - $row_origin_x) / $site_width) * $site_width}]
                if {[island_fits $candidate $row_y]} {
                    set best [list $candidate $row_y]
                    set best_distance [expr {$dy + $step * $site_width}]
                    break
                }
            }
            if {$best ne "" && $best_distance <= $dy + $step * $site_width} {
                break
            }
        }
    }
    return $best
}

# Add one island at the free place nearest to a point
set islands [dict create]
set island_reasons [dict create]
proc add_island {x y reason} {
    global islands island_reasons island_width row_height
    set place [find_place $x $y]
    if {$place eq ""} {
        return 0
    }
    lassign $place px py
    set index [dict size $islands]
    dict set islands $index [list $px $py [expr {$px + $island_width}] [expr {$py + 2 * $row_height}]]
    add_to_bins bin_cells [dict get $islands $index]
    dict set island_reasons $index $reason
    return 1
}

# Tell whether an island lies within a distance of a point
proc island_near {x y distance} {
    global islands
    foreach box [dict values $islands] {
        if {[box_distance $x $y $box] <= $distance} {
            return 1
        }
    }
    return 0
}

# Gather the logic cells
# Their centres after global placement; taps, macros and fill aside.
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    lappend logic_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "place_spares: [llength $logic_points] logic cells to cover"

# Lay the checkerboard
# Islands on every other point of a square grid of the pitch reach any
# point within one pitch (Manhattan), the diamond that they tile. A point
# inside a keep-out box takes the nearest free place.
set pitch [to_dbu $spare_pitch]
set core_xl [$core xMin]
set core_yl [$core yMin]
set core_xh [$core xMax]
set core_yh [$core yMax]
set column 0
for {set x [expr {$core_xl + $pitch / 2}]} {$x < $core_xh} {incr x $pitch} {
    set line 0
    for {set y [expr {$core_yl + $pitch / 2}]} {$y < $core_yh} {incr y $pitch} {
        if {($column + $line) % 2 == 0} {
            add_island $x $y grid
        }
        incr line
    }
    incr column
}
puts "place_spares: [dict size $islands] islands on the checkerboard"

# Add islands for the cells left out
# A cell further than the planned reach from every island gets one at
# the free place nearest to it. The reach sits below the 25 um rule, since
# legalisation and later buffers move cells.
set reach [to_dbu $spare_plan_reach]
set uncovered [lmap point $logic_points { expr {[island_near {*}$point $reach] ? [continue] : $point} }]
while {[llength $uncovered] > 0} {
    set point [lindex $uncovered 0]
    if {![add_island {*}$point cover]} {
        error "place_spares: no free place within $spare_search um of a cell at [to_um [lindex $point 0]], [to_um [lindex $point 1]] um"
    }
    set box [lindex [dict values $islands] end]
    if {[box_distance {*}$point $box] > $reach} {
        error "place_spares: the nearest free place leaves a cell at [to_um [lindex $point 0]], [to_um [lindex $point 1]] um beyond the reach"
    }
    set uncovered [lmap point $uncovered { expr {[box_distance {*}$point $box] <= $reach ? [continue] : $point} }]
}
puts "place_spares: [dict size $islands] islands after the cover"

# Add islands in the south strip
# Clock generation, resets, control, the LMS engine and the ring node
# live there, and most late changes touch them: the strip gets islands
# at half the pitch along its middle.
set strip_y [expr {$core_yl + [to_dbu [expr {$south_strip / 2}]]}]
for {set x [expr {$core_xl + $pitch / 4}]} {$x < $core_xh} {incr x [expr {$pitch / 2}]} {
    if {![island_near $x $strip_y [expr {$pitch / 2}]]} {
        add_island $x $strip_y south_strip
    }
}
puts "place_spares: [dict size $islands] islands after the south strip"

# Add islands next to the register groups
# The flops of each group are binned by the pitch; a bin holding enough
# of them gets an island at their centre unless one lies near already.
proc group_flops {patterns} {
    global block
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $points
}
foreach {group patterns} $spare_groups {
    set bins [dict create]
    set flops [group_flops $patterns]
    foreach point $flops {
        lassign $point x y
        dict lappend bins "[expr {($x - $core_xl) / $pitch}] [expr {($y - $core_yl) / $pitch}]" $point
    }
    set added 0
    dict for {bin points} $bins {
        if {[llength $points] < $spare_group_flops} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $points]}]
        set y [expr {$sum_y / [llength $points]}]
        if {![island_near $x $y [to_dbu $spare_group_gap]]} {
            incr added [add_island $x $y $group]
        }
    }
    if {[llength $flops] == 0} {
        error "place_spares: no flop matches the register group $group"
    }
    puts "place_spares: group $group, [llength $flops] flops in [dict size $bins] bins, $added islands added"
}

# Name the clock root net of each domain
# A spare flop hangs on its domain's root net, the port or the divider's
# clock gate output, so that the tree builder balances it with the rest.
proc clock_root_net {clock} {
    global block
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set inst [$block findInst [file dirname $name]]
    return [[$inst findITerm [file tail $name]] getNet]
}
set root_nets [dict create]
foreach clock [all_clocks] {
    dict set root_nets [get_name $clock] [clock_root_net [get_name $clock]]
}

# Name the clock domain of an island
# The clock that most ungated flops within half a pitch use, else the
# nearest ungated flop's. Only a flop on a root net counts: the spare
# flops join a leaf of that domain's ungated tree after the tree is built,
# and the LMS engine's gated clk_qtr flops had no such leaf within 140 um
# (run X6).
set root_net_names [lmap net [dict values $root_nets] { $net getName }]
set flop_points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ni $root_net_names} {
        continue
    }
    set clocks [get_property [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set box [$inst getBBox]
    lappend flop_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [get_name [lindex $clocks 0]]]
}
proc island_clock {box} {
    global flop_points pitch
    set counts [dict create]
    set nearest ""
    set nearest_distance ""
    foreach point $flop_points {
        lassign $point x y clock
        set distance [box_distance $x $y $box]
        if {$distance <= $pitch / 2} {
            dict incr counts $clock
        }
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $clock
            set nearest_distance $distance
        }
    }
    if {[dict size $counts] == 0} {
        return $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Build the islands
# Cells stand abutted on the island's two rows in the rows' orientation.
# Every input but a flop's clock is tied to the island's TIELO, and
# outputs stay open; an inverter on the tie net gives an ECO a constant
# one. The gates and the tie cell are FIRM and dont_touch; the flops are
# FIRM only, since a dont_touch flop stops the tree builder.
set cell_count 0
set report [open $report_dir/spare_islands.txt w]
puts $report "island x_um y_um clock reason"
dict for {index box} $islands {
    lassign $box island_x island_y
    set prefix [format "spare_%03d" $index]
    set clock [island_clock $box]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set row_y $island_y
    foreach row $spare_rows {
        set x $island_x
        foreach {role master_name} $row {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient [dict get $row_orients $row_y]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr cell_count
            if {[string match TIELO* $master_name]} {
                [$inst findITerm L] connect $tie_net
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [dict get $root_nets $clock]
                } else {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDFH* $master_name]} {
                $inst setDoNotTouch 1
            }
        }
        incr row_y $row_height
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%s %.3f %.3f %s %s" $prefix [to_um $island_x] [to_um $island_y] $clock \
        [dict get $island_reasons $index]]
}
close $report

# Tie the supplies
global_connect

# Report
set logic_cells [llength $logic_points]
puts [format "place_spares: %d islands, %d spare cells, %.2f%% of %d logic cells" \
    [dict size $islands] $cell_count [expr {100.0 * $cell_count / $logic_cells}] $logic_cells]
set reasons [dict create]
dict for {index reason} $island_reasons {
    dict incr reasons $reason
}
puts "place_spares: islands by reason: $reasons"

# Compare the island density of the south strip with the rest
set strip_top [expr {$core_yl + [to_dbu $south_strip]}]
set strip_islands 0
dict for {index box} $islands {
    if {[lindex $box 1] < $strip_top} {
        incr strip_islands
    }
}
set strip_area [expr {[to_um [expr {$core_xh - $core_xl}]] * $south_strip}]
set core_area [expr {[to_um [expr {$core_xh - $core_xl}]] * [to_um [expr {$core_yh - $core_yl}]]}]
puts [format "place_spares: south strip %d islands, %.2f per 1,000 um2; rest of the core %d islands, %.2f per 1,000 um2" \
    $strip_islands [expr {1000.0 * $strip_islands / $strip_area}] \
    [expr {[dict size $islands] - $strip_islands}] \
    [expr {1000.0 * ([dict size $islands] - $strip_islands) / ($core_area - $strip_area)}]]

# Save
write_db $build_dir/place_spares.odb
