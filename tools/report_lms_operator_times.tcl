# Operator times of the LMS sums

# Read the arguments
# The words are the mode (release or like), the choices file (read by a
# like run only), the report folder, then the words of a netlist run of
# tools/synthesize.tcl. The run repeats a release or like synthesis as
# tools/synthesize_like.tcl does and writes, beside it, the estimate with
# the operators' input times, its choices, and the path to one sum bit of
# three LMS channels.
set mode [lindex $argv 0]
set choices_file [lindex $argv 1]
set report_dir [lindex $argv 2]
set argv [lrange $argv 3 end]
if {$mode ni {release like}} {
    puts "report_lms_operator_times: unknown mode '$mode'"
    exit 1
}
file mkdir $report_dir

# Report the operators and paths after the build
proc report_lms_paths {} {
    global report_dir
    report_choices > $report_dir/choices.txt
    report_estimate -path_count 4 > $report_dir/estimate.txt

    # Trace one sum bit of a channel that follows the choices and of two that do not
    foreach channel {{0 0} {2 0} {6 1}} {
        lassign $channel phase bit
        set pin "u_lms/g_phase\\\[$phase\\\].g_bit\\\[$bit\\\].u_channel/sum\\\[20\\\]\$_DFF_P_/D"
        report_checks -to $pin -format full > $report_dir/path_p${phase}b${bit}.txt
        puts "report_lms_operator_times: path to $pin written"
    }
}

# Wrap the synthesize command
rename synthesize release_synthesize
proc synthesize {args} {
    global mode choices_file
    if {$mode eq "like"} {
        release_synthesize {*}$args -like $choices_file
    } else {
        release_synthesize {*}$args
    }
    report_lms_paths
}

# Run the release synthesis script
source tools/synthesize.tcl
puts "report_lms_operator_times: $mode run done"
