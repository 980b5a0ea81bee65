# Scan chain stitching of lcal

source flow/settings.tcl
read_views
read_db $build_dir/place_global.odb
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name the clock domain of a flop
# The domain is the functional mode's clock at the flop's clock pin; the
# divided clocks are generated on clock gates behind clk_sym, so the clock
# network alone does not tell them apart.
proc clock_domain {inst} {
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] == 0} {
        return "unclocked"
    }
    if {[llength $clocks] > 1} {
        return "mixed"
    }
    return [lindex $clocks 0]
}

# Tell whether a flop takes its data straight from a flop or a port
# Such a flop may be a synchroniser stage, so no chain ends on it; buffers
# and inverters in between count as straight.
proc fed_straight {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 1
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return 1
        }
        set inputs [lmap pin [$source getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 1
}

# Tell whether a flop may end a chain
# Its output must not already drive a port. A first stage of the
# synchroniser wrapper never ends one, also where a synchronous reset puts a
# gate ahead of its D pin and hides it from the test above.
proc may_end_chain {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
    }
    if {[string match {*_sync/first_stage*} [$inst getName]]} {
        return 0
    }
    return [expr {![fed_straight $inst]}]
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend domains [clock_domain $inst] [list $inst $x $y]
    }
}
foreach bad {unclocked mixed} {
    if {[dict exists $domains $bad]} {
        error "scan_stitch: [llength [dict get $domains $bad]] scan flops have a clock pin that is $bad"
    }
}
if {![dict exists $domains clk_ring]} {
    error "scan_stitch: no scan flop is clocked by clk_ring, which owns chain $scan_ring_chain"
}

# Share the chains out
# clk_ring owns chain 15; the other domains share the rest by flop count,
# at least one chain each.
set core_domains [lsort [lsearch -all -inline -not -exact [dict keys $domains] clk_ring]]
set free_chains [expr {$scan_chain_count - 1}]
set core_flops 0
foreach domain $core_domains {
    incr core_flops [llength [dict get $domains $domain]]
}
set shares [dict create]
set given 0
foreach domain $core_domains {
    set share [expr {max(1, int(floor(double($free_chains) * [llength [dict get $domains $domain]] / $core_flops)))}]
    dict set shares $domain $share
    incr given $share
}
while {$given < $free_chains} {
    set busiest [lindex [lsort -real -decreasing -index 1 [lmap domain $core_domains {
        list $domain [expr {double([llength [dict get $domains $domain]]) / [dict get $shares $domain]}]
    }]] 0 0]
    dict incr shares $busiest
    incr given
}
if {$given > $free_chains} {
    error "scan_stitch: [llength $core_domains] clock domains need more than $free_chains chains"
}

# Order one domain's flops into chains
# The flops are cut into columns of equal count by x; each chain runs north
# on the column's west half and back south on its east half, so both its
# ends lie near the south edge with the scan pins.
proc column_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    set chains {}
    for {set c 0} {$c < $count} {incr c} {
        set column [lrange $flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
        set half [expr {[llength $column] / 2}]
        set west [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        lappend chains [lmap flop [concat $west $east] { lindex $flop 0 }]
    }
    return $chains
}

# Move a flop that may end the chain to its end
# The nearest such flop from the end is taken out and appended.
proc settle_chain_end {chain} {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {[may_end_chain [lindex $chain $k]]} {
            set last [lindex $chain $k]
            return [concat [lreplace $chain $k $k] [list $last]]
        }
    }
    error "scan_stitch: no flop of a chain may end it"
}

set chains [dict create]
set next 0
foreach domain $core_domains {
    foreach chain [column_chains [dict get $domains $domain] [dict get $shares $domain]] {
        dict set chains $next [list $domain [settle_chain_end $chain]]
        incr next
    }
}
dict set chains $scan_ring_chain [list clk_ring [settle_chain_end [lindex [column_chains [dict get $domains clk_ring] 1] 0]]]

# Find the net that a flop drives
proc output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Stitch each chain
# SDFH stores D or SI on the rising edge and drives only QN, so each stage
# inverts; the scan output port leaves its tie cell for the chain's last QN.
set report [open $report_dir/scan_chains.txt w]
dict for {index entry} $chains {
    lassign $entry domain flops
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    $out_port disconnect
    $out_port connect $net
    puts $report "chain $index domain $domain length [llength $flops]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $index on $domain with [llength $flops] flops"
}
close $report

# Remove the scan outputs' old drivers
# Synthesis tied each scan output low through a buffer. Once the port takes
# the chain's last QN, those buffers and ties drive nets with no load, and a
# net still named after the port would read as a second driver of it. Cells
# whose outputs reach nothing are removed until none is left, with their nets.
proc unloaded_output {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
            continue
        }
        if {![unloaded_output $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
        set changed 1
    }
}
puts "scan_stitch: removed $removed tie and buffer cells that drove nothing"

# Check every scan input
set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {$open_inputs > 0} {
    error "scan_stitch: $open_inputs scan flops have an open SI"
}
write_db $build_dir/scan_stitch.odb
