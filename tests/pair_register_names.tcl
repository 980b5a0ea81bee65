# Register names of the ECO's netlist

# Read the arguments
# The words are the resynthesised netlist, the ECO's netlist, the output
# copy and the RTL names of the registers whose reset value changed.
lassign $argv synth_file netlist_file output_file
set changed [lrange $argv 3 end]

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

set synth_text [read_file $synth_file]
set netlist_text [read_file $netlist_file]

# Give each changed register the resynthesised name
set renamed 0
foreach rtl_name $changed {
    set old_name [register_instance $netlist_text $rtl_name $netlist_file]
    set new_name [register_instance $synth_text $rtl_name $synth_file]
    if {$old_name eq $new_name} {
        puts "pair_register_names: $rtl_name keeps [string range $old_name 1 end]"
        continue
    }
    set netlist_text [string map [list "$old_name " "$new_name "] $netlist_text]
    puts "pair_register_names: $rtl_name: [string range $old_name 1 end] is named [string range $new_name 1 end]"
    incr renamed
}

# Write the copy
set channel [open $output_file w]
puts -nonewline $channel $netlist_text
close $channel
puts "pair_register_names: $renamed registers renamed in $output_file"
