# Hand-off views of lcal

source flow/settings.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set view_dir $build_dir/handoff
file mkdir $view_dir

# Read one corner alone
# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, which hides hold misses at the level above.
read_views_corners [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Extract the wires for timing and write them
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/lcal_$corner.spef

# Read the constraints over the wires
# The model's SDC leaves out the port driving cells, since the level above
# drives the pins with its own cells, and a driver here would be counted
# into every arc of the model.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name lcal_$corner -corner $corner $view_dir/lcal_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lcal.lef
    write_verilog $view_dir/lcal.v
}
puts "write_views: $corner views in $view_dir"
