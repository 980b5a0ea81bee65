# Global placement of lcal

source flow/settings.tcl
read_views
read_db $build_dir/scan_swap.odb
read_sdc $func_sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set_placement_padding -instances [get_cells $lane_cells] -left $lane_padding -right $lane_padding
set_placement_padding -instances [get_cells $port_cells] -left $port_padding -right $port_padding

# Place
# The target density and a final overflow of 5% aim below the 70% limit on
# any 10 um bin.
global_placement -timing_driven -routability_driven -density $placement_density -overflow $placement_overflow

# Find the height of a flop's port pin
proc port_pin_y {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return ""
}
# Move the port flops to their pins
# With 65% of clk_sym taken outside at each end, a port register keeps about
# 215 ps for its own path. Each slicer, LLR and mask flop moves into a strip
# along its edge, level with its pin, and stays there while the rest is
# placed again around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round($port_strip * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match u_port_in/* $name]} {
        set x [expr {[$core xMin] + $strip / 2}]
    } elseif {[string match u_port_out/* $name]} {
        set x [expr {[$core xMax] - $strip / 2 - [[$inst getMaster] getWidth]}]
    } else {
        continue
    }
    set y [port_pin_y $inst]
    if {$y eq ""} {
        lassign [$inst getLocation] current_x y
    }
    $inst setLocation $x [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setPlacementStatus FIRM
    lappend moved $inst
}
puts "place_global: [llength $moved] port flops moved to their edges"
global_placement -incremental -timing_driven -routability_driven -density $placement_density -overflow $placement_overflow

# Free the port flops for legalisation
foreach inst $moved {
    $inst setPlacementStatus PLACED
}

# Save
estimate_parasitics -placement
report_worst_slack -max
write_db $build_dir/place_global.odb
