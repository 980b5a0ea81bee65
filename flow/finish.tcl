# Fill and final views of lcal

source flow/settings.tcl
read_views
read_db $build_dir/trim_port_hold.odb

# Drop the M5 obstructions at the macro pin edges
# They served the routers only.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Fill the rows
# Plain fillers carry only the rails, so they meet no routed wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Stream the GDS
# The register files have no layout and stay black boxes.
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
exec klayout -zz -r flow/stream_gds.py \
    -rd def_file=$build_dir/final.def -rd gds=$build_dir/final.gds \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd cells=[join $cell_gds] \
    -rd empty=[join $macro_masters |] >@ stdout 2>@ stderr
