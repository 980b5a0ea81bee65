# Register names of the ECO's netlist

# Read the arguments
# The words are the resynthesised netlist, the ECO's netlist, the output
# copy and a file whose lines each give a register instance of the ECO's
# netlist and the RTL name that it now holds.
lassign $argv synth_file netlist_file output_file map_file

# Read a file whole
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Find the instance name that a netlist gives a register
# Synthesis writes it as an escaped name, the RTL name, a '$' and the cell
# kind; the name must be found exactly once.
proc register_instance {text rtl_name path} {
    set literal "\\$rtl_name\$"
    regsub -all {[][\\$^.*+?(){}|]} $literal {\\&} pattern
    set found [regexp -all -inline -- "${pattern}_\[A-Za-z0-9_\]+" $text]
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        puts "pair_register_names: FAIL, $rtl_name appears as [llength $found] registers in $path"
        exit 1
    }
    return [lindex $found 0]
}

# Count a whole word in a netlist
proc instance_count {text name} {
    regsub -all {[][\\$^.*+?(){}|]} $name {\\&} pattern
    llength [regexp -all -inline -- "(?:^|\[ \t\])${pattern} " $text]
}

set synth_text [read_file $synth_file]
set netlist_text [read_file $netlist_file]

# Give each listed register the resynthesised name
set renamed 0
foreach line [split [string trim [read_file $map_file]] \n] {
    lassign $line instance rtl_name
    if {$instance eq "" || $rtl_name eq ""} {
        continue
    }
    if {[instance_count $netlist_text $instance] != 1} {
        puts "pair_register_names: FAIL, $instance is not one instance of $netlist_file"
        exit 1
    }
    set new_name [register_instance $synth_text $rtl_name $synth_file]
    regsub -all {[][\\$^.*+?(){}|]} $instance {\\&} pattern
    regsub -- "(^|\[ \t\])${pattern} " $netlist_text "\\1[string map {\\ \\\\ & \\&} $new_name] " netlist_text
    puts "pair_register_names: $instance is named [string range $new_name 1 end]"
    incr renamed
}

# Write the copy
set channel [open $output_file w]
puts -nonewline $channel $netlist_text
close $channel
puts "pair_register_names: $renamed registers renamed in $output_file"
