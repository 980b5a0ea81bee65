# Detailed route of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/route_global.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# Route
# Signals keep to the layers of the global route, M2 to M7. A route that
# does not close stops after the time limit with its violations reported.
set route_time_limit 360
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1 -spread_off_track \
    -droute_time_limit $route_time_limit

# Repair timing on the extracted wires
# Hold at the register file inputs moves with the detailed wires, so each
# round extracts, repairs, routes the touched nets again and is undone if
# it loses.
define_process_corner -ext_model_index 0 X
set extraction_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Read the constraints on the extracted wires
# Port delays count from the register whose clock arrives at the mean when
# the constraints are read, as in sign-off, which reads them after its
# parasitics.
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -spread_off_track]
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction_args -route_args $route_args

# Save
# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/route_detail.odb

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
