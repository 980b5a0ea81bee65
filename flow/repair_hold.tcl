# Fast corner hold repair of lcal

source flow/settings.tcl
read_views_corners fast
read_db $build_dir/route_detail.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# Repair hold at FF alone
# With both corners in one session, a divided clock takes the slow
# corner's latency up to its clock gate at the fast corner too, which hides
# hold misses between divided-clock registers and the register files. Each
# round extracts, repairs, routes the touched nets again and is undone if
# it loses.
define_process_corner -ext_model_index 0 X
set extraction_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -spread_off_track]
# Time the extracted wires
# The extraction reaches the timer only with -for_timing; without it the
# report before repair read the design without wires, 37 ps below
# sign-off's hold at the delay macros' write inputs.
extract_parasitics -for_timing {*}$extraction_args
read_sdc $func_sdc
report_worst_slack -min
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -extract_args $extraction_args -route_args $route_args
finish_route
drt::check_drc -output_file $report_dir/repair_hold_drc.rpt

# Save
write_db $build_dir/repair_hold.odb

# Report
extract_parasitics -for_timing {*}$extraction_args
report_worst_slack -max
report_worst_slack -min
report_design_area
