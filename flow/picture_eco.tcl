# Picture of the ECO's cells

source flow/settings.tcl
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set margin 1.5
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Find the box around the ECO's cells
# The ECO names its cells with the eco1_ prefix.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] && ![string match eco1_fill* [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes] == 0} {
    error "picture_eco: no ECO cells in $::env(PICTURE_DEF)"
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [list [expr {double($x_min) / $dbu - $margin}] [expr {double($y_min) / $dbu - $margin}] \
    [expr {double($x_max) / $dbu + $margin}] [expr {double($y_max) / $dbu + $margin}]]

# Show cells and signal wires on M1 and M2, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2} {
    gui::set_display_controls "Layers/$layer" visible true
}

# Mark the ECO's cells and save the picture
# Their names end in _reset or _inverter; the ECO's fill does not match.
gui::select Inst {eco1_*_re*} "" "" 0
save_image -area $area -width $width [file normalize $::env(PICTURE_FILE)]
exit
