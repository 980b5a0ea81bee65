# Routed database and GDS of the ECO

# Read the spliced layout
# ECO_BUILD holds routed.def, in which only the touched nets' wiring differs
# from the edited design. A DEF carries no dont_touch flag and no LOCKED or
# FIRM status, so the edited database's list gives them back.
source flow/settings.tcl
set eco_dir $::env(ECO_BUILD)
set eco_reports $eco_dir/reports
read_views
read_def $eco_dir/routed.def
set block [ord::get_db_block]

# Restore the attributes of the edited database
set input [open $eco_dir/eco_attributes.txt]
set restored 0
foreach line [split [string trim [read $input]] \n] {
    lassign $line kind name status flag
    if {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_finish: no instance $name"
        }
        $inst setPlacementStatus $status
        $inst setDoNotTouch $flag
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_finish: no net $name"
        }
        $net setDoNotTouch 1
    }
    incr restored
}
close $input
puts "eco_finish: $restored instance and net attributes restored"
global_connect

# Check the wiring
# check_wiring finds opens and joints; the router's own check, which
# routes nothing, finds spacing and short violations over the whole block.
set wiring_faults [check_wiring]
puts "eco_finish: wiring faults: $wiring_faults"
detailed_route -check_only -output_drc $eco_reports/eco_route_drc.rpt -verbose 1 -no_timing
set input [open $eco_reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $input]]
close $input
puts "eco_finish: router violations over the block: $violations"
if {$wiring_faults > 0} {
    error "eco_finish: $wiring_faults wiring faults"
}

# Save
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Stream the GDS
# The register files have no layout and stay black boxes.
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
exec klayout -zz -r flow/stream_gds.py \
    -rd def_file=$eco_dir/final.def -rd gds=$eco_dir/final.gds \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd cells=[join $cell_gds] \
    -rd empty=[join $macro_masters |] >@ stdout 2>@ stderr
