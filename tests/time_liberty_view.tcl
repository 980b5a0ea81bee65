# Port timing of the Liberty view

source flow/settings.tcl
source tests/port_groups.tcl
set corner $::env(LIBERTY_TEST_CORNER)
set out_dir $::env(LIBERTY_TEST_DIR)

# Read the kit's cells for the port drivers, then the block's views
puts "time_liberty_view: $::env(LIBERTY_TEST_LIB) in a wrapper at the $corner corner"
read_views_corners [list $corner]
read_lef $::env(LIBERTY_TEST_LEF)
read_liberty -corner $corner $::env(LIBERTY_TEST_LIB)
read_verilog $out_dir/wrapper.v
link_design lcal_wrapper

# Give the wrapper the block's clocks and port budgets
read_sdc $out_dir/context_$corner.sdc

# Convert a time of the timer to ps
proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# Time every port of each group
# Each input is searched alone, as in the block's own timing.
set table [open $out_dir/view_$corner.tsv w]
foreach {group direction patterns} $port_groups {
    set ports [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
    foreach side {max min} {
        set found {}
        set paths {}
        if {$direction eq "in"} {
            foreach port $ports {
                lappend paths {*}[find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1]
            }
        } else {
            set paths [find_timing_paths -path_delay $side -to [get_ports $ports] -group_path_count 1000000 -endpoint_path_count 1]
        }
        foreach path $paths {
            set port [get_full_name [expr {$direction eq "in" ? [$path startpoint] : [$path pin]}]]
            set slack [ps [$path slack]]
            if {![dict exists $found $port] || $slack < [dict get $found $port]} {
                dict set found $port $slack
            }
        }
        foreach port $ports {
            if {![dict exists $found $port]} {
                error "time_liberty_view: $port has no $side path through the model"
            }
            puts $table [join [list slack $group $port $side [dict get $found $port]] \t]
        }
    }
    puts "time_liberty_view: $group, [llength $ports] ports"
}
close $table
puts "time_liberty_view: wrote $out_dir/view_$corner.tsv"
