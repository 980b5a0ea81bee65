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
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $pin_edge_layer \
        [expr {[$box xMin] - round($macro_pin_edge_west * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round($macro_pin_edge_east * $dbu)}] [$box yMax]
}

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
repair_timing -setup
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
