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
# PICTURE_CELLS names the file of used spare cells that the ECO wrote.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $channel]]]
close $channel
set boxes {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture_eco: no cell $name in $::env(PICTURE_DEF)"
    }
    lappend boxes [$inst getBBox]
}
if {[llength $boxes] == 0} {
    error "picture_eco: no ECO cells in $::env(PICTURE_CELLS)"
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
foreach name $names {
    gui::select Inst $name "" "" 1
}
save_image -area $area -width $width [file normalize $::env(PICTURE_FILE)]
exit
