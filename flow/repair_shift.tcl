# Shift mode hold repair of lcal

source flow/settings.tcl
read_views_corners
read_db $build_dir/clock_tree.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
estimate_parasitics -placement

# Repair hold on the shift paths
# The functional constraints hold scan_en at 0, so the chains' shift paths
# get their hold repair here, in the shift mode's own constraints, where
# every chain shifts on the clock of its own tree.
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Save
write_db $build_dir/repair_shift.odb
