# Layout pictures of lcal

source flow/settings.tcl
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "placement"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/[dict get {placement place_detail.def routed final.def layout final.def clock final.def spares final.def} $kind]

# Choose what shows
# Placement shows cells, macros and pins; the routed picture adds the signal
# wires; the clock picture shows the clock nets alone over the cells. The
# power grid stays hidden in all of them, since it covers everything else.
# The layout picture shows the routed cells with wires on M2 to M4 only and
# no fill, since the M5 and M6 wires alone cover the macros and bands at a
# small size. The spare-cell picture highlights the spare cells over the
# placed cells and macros.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
switch $kind {
    placement {
        gui::set_display_controls "Layers/*" visible false
    }
    routed {
        gui::set_display_controls "Layers/*" visible true
    }
    layout {
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Layers/*" visible false
        foreach layer {M2 M3 M4} {
            gui::set_display_controls "Layers/$layer" visible true
        }
    }
    clock {
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible true
    }
    spares {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        select -type Inst -name spare_* -highlight 0
    }
}

# Save the picture
# The picture needs an area, since the offscreen window has no size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $width [file normalize $report_dir/$kind.png]
exit
