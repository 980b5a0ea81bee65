# Synthesis on release 2.0's choices

# Read the arguments
# The words are the mode, the choices file, then the words of a netlist run
# of tools/synthesize.tcl. A choices run repeats release 2.0's synthesis and
# writes its operator choices; a like run builds release 2.1's RTL on them.
set mode [lindex $argv 0]
set choices_file [lindex $argv 1]
set argv [lrange $argv 2 end]
if {$mode ni {choices like}} {
    puts "synthesize_like: unknown mode '$mode'"
    exit 1
}
if {[lindex $argv 0] ne "netlist"} {
    puts "synthesize_like: only a netlist run takes choices"
    exit 1
}

# Wrap the synthesize command
# The release script runs unchanged, so its settings are the release's by
# construction; only its one synthesize call gets -like, or is followed by
# report_choices. A plain resynthesis of a changed text draws every product
# and sum anew, and the ECO's equivalence proof then has to match two
# different multipliers.
rename synthesize release_synthesize
proc synthesize {args} {
    global mode choices_file
    if {$mode eq "like"} {
        release_synthesize {*}$args -like $choices_file
    } else {
        release_synthesize {*}$args
        report_choices > $choices_file
    }
}

# Run the release synthesis script
source tools/synthesize.tcl
puts "synthesize_like: $mode run done"
