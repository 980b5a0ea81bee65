# Cell count per unit

# Read the arguments
# The words are the units run's cell usage by module and the table to write;
# each child of lcal is summed with everything below it.
lassign $argv raw_file out_file

# Parse the module sections
# Each section gives the module's own leaf cells, their area, its flop count
# and the submodules it instantiates (variants are named module$N).
proc parse_usage {raw_file} {
    set usage [dict create]
    set module ""
    set channel [open $raw_file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            set module [expr {[string match "* *" $name] ? "" : $name}]
            if {$module ne ""} {
                dict set usage $module [dict create cells 0 area 0.0 flops 0 children {}]
            }
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
            dict set usage $module cells $count
            dict set usage $module area $area
        } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(?:S?DFF|DHL|DLL)\S*ASAP7} $line -> count]} {
            dict set usage $module flops [expr {[dict get $usage $module flops] + $count}]
        } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && [string match lcal* $child]} {
            set children [dict get $usage $module children]
            lappend children [list $child $count]
            dict set usage $module children $children
        }
    }
    close $channel
    return $usage
}

# Sum a module with its submodules
# The module's own cell line counts its leaf cells only.
proc rolled_up {usage module} {
    set own [dict get $usage $module]
    set cells [dict get $own cells]
    set area [dict get $own area]
    set flops [dict get $own flops]
    foreach entry [dict get $own children] {
        lassign $entry child count
        lassign [rolled_up $usage $child] child_cells child_area child_flops
        set cells [expr {$cells + $count * $child_cells}]
        set area [expr {$area + $count * $child_area}]
        set flops [expr {$flops + $count * $child_flops}]
    }
    return [list $cells $area $flops]
}

set usage [parse_usage $raw_file]
if {![dict exists $usage lcal]} {
    puts stderr "unit_counts: no section for lcal in $raw_file"
    exit 1
}

# Group the top's children by module
# Variants for parameters (module__hash) and for places (module$N) count
# under their module.
set totals [dict create]
set top [dict get $usage lcal]
foreach entry [dict get $top children] {
    lassign $entry child count
    regsub {(__[0-9a-f]+)?(\$\d+)?$} $child "" unit
    lassign [rolled_up $usage $child] cells area flops
    foreach {key value} [list instances $count cells [expr {$count * $cells}] area [expr {$count * $area}] flops [expr {$count * $flops}]] {
        dict set totals $unit $key [expr {([dict exists $totals $unit $key] ? [dict get $totals $unit $key] : 0) + $value}]
    }
}

# Count the top's own cells
dict set totals "(lcal itself)" [dict create instances 1 cells [dict get $top cells] area [dict get $top area] \
    flops [dict get $top flops]]

# Write the table
lassign [rolled_up $usage lcal] all_cells all_area all_flops
set out [open $out_file w]
puts $out [format "%-16s %9s %9s %9s %12s" unit instances cells flops area_um2]
foreach unit [lsort [dict keys $totals]] {
    set row [dict get $totals $unit]
    puts $out [format "%-16s %9d %9d %9d %12.1f" $unit [dict get $row instances] [dict get $row cells] \
        [dict get $row flops] [dict get $row area]]
}
puts $out [format "%-16s %9s %9d %9d %12.1f" total "" $all_cells $all_flops $all_area]
close $out
puts "unit_counts: $all_cells cells, $all_flops flops, [format %.1f $all_area] um2 in [dict size $totals] units"
