# Detailed placement of lcal

source flow/settings.tcl
read_views
read_db $build_dir/scan_stitch.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set_placement_padding -instances [get_cells $lane_cells] -left $lane_padding -right $lane_padding
set_placement_padding -instances [get_cells $port_cells] -left $port_padding -right $port_padding

# Buffer the ports
buffer_ports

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

# Save
write_db $build_dir/place_detail.odb
write_def $build_dir/place_detail.def
