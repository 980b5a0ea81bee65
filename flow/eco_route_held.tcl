# Held-layer routing of the ECO's nets

# Read the inputs
# ECO_BUILD holds the edited design (eco_edit.def) and the list of nets
# whose pins changed; the routed nets go to its route folder. Every other
# net keeps its wires: M6 and above stay release 2.0's.
source flow/settings.tcl
set eco_dir $::env(ECO_BUILD)
set edited_def $eco_dir/eco_edit.def
set touched_file $eco_dir/reports/eco_touched_nets.txt
set output_dir $eco_dir/route
file mkdir $output_dir
set eco_layers {M2 M5}
set start_time [clock milliseconds]

# Print a progress line with the time since the start
proc progress {text} {
    global start_time
    set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
    puts [format "eco_route_held: %7.1f s  %s" $seconds $text]
}

# Read the technology and the edited design
# This scratch session starts from the DEF, since from the .odb the
# special wires below were seen to crash the router.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $edited_def
set block [ord::get_db_block]
progress "read $edited_def"

# Read the touched nets
set touched {}
set input [open $touched_file]
foreach name [split [string trim [read $input]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route_held: no net $name in $edited_def"
    }
    lappend touched $net
}
close $input
progress "[llength $touched] touched nets"

# Drop the touched nets' old wires
# Their pins changed, so their old wires end at pins they no longer have.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Copy a net's wire into special wires
# The router neither moves nor reroutes a special net, and takes its
# shapes as obstacles. Each shape of the wire becomes one special box of
# the same extent: a rectangle on its layer, or the same via at the same
# origin.
proc hold_net {net shape iterator} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                hold_via $swire $shape
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Place one via of a wire into a special wire
# A via shape gives the via's outline; its origin is that outline less the
# via's own box offset.
proc hold_via {swire shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set outline [$via getBBox]
    set x [expr {[$shape xMin] - [$outline xMin]}]
    set y [expr {[$shape yMin] - [$outline yMin]}]
    odb::dbSBox_create $swire $via $x $y NONE
}

# Hold every other net
# Signal nets that stay regular would be loaded as sound wires that the
# router may still move, so every net but the touched ones is held.
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[dict exists $touched_names [$net getName]] || [$net isSpecial]} {
        continue
    }
    hold_net $net $shape $iterator
    lappend held $net
}
progress "held [llength $held] nets as special wires"

# Route the touched nets on M2 to M5
# No Liberty is read here, so both routers run without timing.
lassign $eco_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -critical_nets_percentage 0 \
    -guide_file $output_dir/touched.guide \
    -congestion_report_file $output_dir/congestion.rpt
progress "global route done"
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output_dir/route_drc.rpt -verbose 1 -no_timing
progress "detailed route done"

# List a net's wire layers and vias
# Vias are named apart, since a via's layer in the wire is its bottom one.
proc wire_content {net} {
    set layers {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $layers $vias]
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[$via getName] ni $vias} {
                lappend vias [$via getName]
            }
        } elseif {[[$shape getTechLayer] getName] ni $layers} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [list [lsort $layers] [lsort $vias]]
}

# Report the touched nets' layers
# Metal must stay on M1 to M5 and vias below V5.
set allowed_layers {M1 M2 M3 M4 M5}
set allowed_vias {VIA12 VIA23 VIA34 VIA45}
set report [open $output_dir/touched_layers.txt w]
foreach net $touched {
    lassign [wire_content $net] layers vias
    set line "[$net getName] metal $layers vias $vias"
    puts $report $line
    progress $line
    foreach item [concat $layers $vias] {
        if {$item ni $allowed_layers && $item ni $allowed_vias} {
            error "eco_route_held: [$net getName] uses $item"
        }
    }
}
close $report

# Stop on router violations
set input [open $output_dir/route_drc.rpt]
set drc_text [read $input]
close $input
if {$drc_text ne ""} {
    error "eco_route_held: router violations left, see $output_dir/route_drc.rpt"
}

# Write the touched nets' wiring
# The held nets' special wires are dropped first: the splice takes only
# the touched nets from this file, and the DEF stays small.
foreach net $held {
    $net destroySWires
}
write_def $output_dir/touched_routed.def
progress "wrote $output_dir/touched_routed.def"
