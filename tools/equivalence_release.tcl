# Difference proof of the ECO against release 2.0

package require json

# Read the arguments
# The words are the work folder, the release netlist, the ECO's netlist and
# the RTL names of the registers that the ECO may change.
lassign $argv work_dir golden_netlist candidate_netlist
set expected [lsort [lrange $argv 3 end]]
set budget_s [expr {[info exists ::env(EQUIVALENCE_BUDGET_S)] ? $::env(EQUIVALENCE_BUDGET_S) : 600}]
set threads [expr {[info exists ::env(EQUIVALENCE_THREADS)] ? $::env(EQUIVALENCE_THREADS) : 4}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Make the work folder
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so the inputs go to inputs/ below the real path.
file mkdir $work_dir/inputs
set work_dir [file normalize [file join [pwd] $work_dir]]
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/report.json $work_dir/eqcheck.log
file copy -force $golden_netlist $work_dir/inputs/golden.v
file copy -force $candidate_netlist $work_dir/inputs/candidate.v

# List the slow libraries and the macro views
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            lappend libraries $lib
        }
    }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

# Write the job
# Registers are paired by name, so every register's next state and every
# output is compared in one frame from equal states. Scan is held off.
set job [open $work_dir/job.yaml w]
puts $job "input_paths: \['inputs/golden.v', 'inputs/candidate.v'\]"
puts $job "verilog_design1_top: 'lcal'"
puts $job "verilog_design2_top: 'lcal'"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $job "registers: paired"
puts $job "clock: \['clk_sym', 'clk_ring'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "budget_wall_s: $budget_s"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Prove
puts "equivalence-release: proving $candidate_netlist against $golden_netlist, budget $budget_s s"
set start [clock seconds]
set status 0
if {[catch {exec sh -c "cd '$work_dir' && eqcheck --config job.yaml > run.log 2>&1"} message options]} {
    set status [lindex [dict get $options -errorcode] end]
}
set seconds [expr {[clock seconds] - $start}]
puts "equivalence-release: eqcheck exit $status after $seconds s"

# Show the tool's difference lines
set channel [open $work_dir/run.log]
foreach line [split [read $channel] \n] {
    if {[regexp {Found difference|Verdict} $line]} {
        puts "equivalence-release: [regsub {^\[[^]]*\] \[[^]]*\] \[[^]]*\] } $line {}]"
    }
}
close $channel

# Judge the verdict
# Only "not equivalent" with every compare point compared can show where
# the designs differ; no answer or a refused input fails.
if {$status != 1} {
    puts "equivalence-release: FAIL, expected exit 1 (not equivalent), got $status"
    exit 1
}
set channel [open $work_dir/report.json]
set report [json::json2dict [read $channel]]
close $channel
set comparison [dict get $report comparison]
set compared [dict get $comparison compare_points_compared]
set comparable [dict get $comparison compare_points_comparable]
if {$compared != $comparable} {
    puts "equivalence-release: FAIL, $compared of $comparable compare points compared"
    exit 1
}
set found [dict get $comparison differences_found]
set listed [llength [dict get $comparison differences]]
if {$found != $listed} {
    puts "equivalence-release: FAIL, $found differences found and $listed listed"
    exit 1
}

# Note a diagnosis that stopped early
# The tool's search for suspect cells runs after the comparison and may
# leave points undecided (seen once in CI, with other runs on the machine);
# it then also flags its list as cut. The verdict rests on the
# comparison's own counts above.
set undecided [dict get $report diagnosis undecided]
if {$undecided != 0 || [dict get $comparison differences_truncated] ne "false"} {
    puts "equivalence-release: note: the diagnosis left $undecided points undecided and flagged its list; every one of $comparable compare points was compared, and $found differ"
}

# Compare the differing points with the changed registers
# A point is named after the register's instance and its pin; the RTL name
# is the part before the '$' that synthesis appends.
set differing {}
foreach difference [dict get $comparison differences] {
    set point [dict get $difference golden]
    set rtl_name $point
    if {[string match {*:data} $point]} {
        set rtl_name [lindex [split [string range $point 0 end-5] \$] 0]
    }
    lappend differing $rtl_name
}
set differing [lsort $differing]

# Show the state in which each point differs
# The leaves are the register outputs and inputs that decide the point.
foreach failing [dict get $report diagnosis failing] {
    set leaves [dict get $failing leaves]
    puts "equivalence-release: [dict get $failing golden] differs with [join [lmap {name value} $leaves {string cat $name = $value}] {, }]"
}
puts "equivalence-release: points that differ: [join $differing {, }]"
puts "equivalence-release: registers the ECO changes: [join $expected {, }]"
if {$differing ne $expected} {
    puts "equivalence-release: FAIL, the differing points are not exactly the changed registers"
    exit 1
}
puts "equivalence-release: PASS, the ECO differs from release 2.0 at exactly [llength $expected] register inputs"
