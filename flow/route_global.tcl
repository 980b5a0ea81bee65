# Global route of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/repair_shift.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# Keep M5 off the macro pin edges
# The register files' pins stand on every M4 track of their west edge. Vias
# up to M5 there break the M5 and V5 spacing rules, so each pin is
# reached on M4 from the west, as where a supply strap covers the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edge_layer [[[ord::get_db] getTech] findLayer M5]

# List the M5 supply shapes
# An obstruction over or touching a supply strap is a short to the
# router's final check, so the obstructions leave out each strap's width
# and the spacing to a wide M5 wire on both sides. A strap there keeps vias off the
# pin edge by itself.
# The M5 spacing table asks 0.072 um next to a wire wider than 0.025 um,
# which the straps and the obstructions are; the plain 0.024 um left a
# spacing marker against the strap.
set strap_gap [expr {round(0.072 * $dbu)}]
set supply_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
                lappend supply_shapes [list [expr {[$shape xMin] - $strap_gap}] [$shape yMin] \
                    [expr {[$shape xMax] + $strap_gap}] [$shape yMax]]
            }
        }
    }
}

# Cut the supply shapes out of one edge's x span
# The result is the list of x spans that no strap crosses over the
# macro's height.
proc free_spans {x_low x_high y_low y_high} {
    global supply_shapes
    set spans [list [list $x_low $x_high]]
    foreach shape $supply_shapes {
        lassign $shape shape_xl shape_yl shape_xh shape_yh
        if {$shape_yh <= $y_low || $shape_yl >= $y_high} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {$shape_xh <= $low || $shape_xl >= $high} {
                lappend cut $span
                continue
            }
            if {$shape_xl > $low} {
                lappend cut [list $low $shape_xl]
            }
            if {$shape_xh < $high} {
                lappend cut [list $shape_xh $high]
            }
        }
        set spans $cut
    }
    return $spans
}

# Obstruct each macro's pin edge
set obstructions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - round($macro_pin_edge_west * $dbu)}]
    set x_high [expr {[$box xMin] + round($macro_pin_edge_east * $dbu)}]
    foreach span [free_spans $x_low $x_high [$box yMin] [$box yMax]] {
        lassign $span low high
        odb::dbObstruction_create $block $pin_edge_layer $low [$box yMin] $high [$box yMax]
        incr obstructions
    }
}
puts "route_global: $obstructions M5 obstructions at the macro pin edges, clear of [llength $supply_shapes] M5 supply shapes"

# Route
# The route fails on any overflow that is left; the congestion report
# names the crowded places.
global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair timing on the routes
# Setup at SS and hold at FF, then the touched nets are routed again. The
# constraints are read again on the routed estimate: port delays count
# from the register whose clock arrives at the mean when they are read, and
# one picked on placement estimates hid port setup misses of up to 20 ps.
estimate_parasitics -global_routing
read_sdc $func_sdc
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save
write_db $build_dir/route_global.odb
