# Hand-off views of lcal

source flow/settings.tcl
set kind $::env(VIEW_KIND)
if {$kind ni {parasitics model abstract}} {
    error "write_views: VIEW_KIND must be parasitics, model or abstract, not $kind"
}
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

# Read one corner alone
# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, which hides hold misses at the level above.
read_views_corners [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Extract the routed wires and write them
# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same resistance and capacitance.
if {$kind eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(VIEW_FILE)
}

# Write the timing model of one mode over the corner's SPEF
# The constraints are read after the wires, since port delays count from
# the clocks' mean arrival at the registers. The model's SDC leaves out the
# port driving cells: the level above drives the pins with its own cells,
# and a driver here would be counted into every arc of the model.
if {$kind eq "model"} {
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    set library [file rootname [file tail $::env(VIEW_FILE)]]
    write_timing_model -library_name $library -corner $corner $::env(VIEW_FILE)
}

# Write the abstract and the routed netlist
if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    write_verilog $::env(VIEW_NETLIST)
}
puts "write_views: $kind views at the $corner corner"
