# Scan chains of the placed lcal

# Read the database
# TEST_DATABASE names it. CHAIN_FILE gets one line per chain: index, flops, inversions, the clock
# port that shifts it, and its first and last flop.
source flow/settings.tcl
set chain_file $::env(CHAIN_FILE)
file mkdir [file dirname $chain_file]
read_views
read_db $::env(TEST_DATABASE)
set block [ord::get_db_block]

# Find the only signal driver of a net
# The driver comes as a pair: pin and its instance pin, or port and its port.
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    if {[llength $drivers] != 1} {
        error "trace_scan_chains: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Walk back from a net to the previous scan stage
# Buffers and inverters in between are passed and counted; the walk ends at
# a scan flop's QN or at a scan input port.
proc walk_back {net} {
    set inversions 0
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list port [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst [expr {$inversions + 1}]]
        }
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            error "trace_scan_chains: [$inst getName] of $master lies in a scan path"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Name the clock port behind a flop
# Clock buffers, inverters and clock gates are passed back to the port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            error "trace_scan_chains: clock of [$inst getName] passes $master"
        }
    }
}

# Trace each chain from its output back to its input
# Each SDFH stage drives QN only, so every stage inverts once.
set out [open $chain_file w]
set total_flops 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "trace_scan_chains: scan_out\[$chain\] has no net"
    }
    set flops 0
    set inversions 0
    set net [$port getNet]
    set last ""
    set clocks {}
    while {1} {
        lassign [walk_back $net] kind object count
        incr inversions $count
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$chain\]"} {
                error "trace_scan_chains: chain $chain starts at $object"
            }
            break
        }
        incr flops
        if {$last eq ""} {
            set last [$object getName]
        }
        set first [$object getName]
        lappend clocks [clock_port $object]
        set net [[$object findITerm SI] getNet]
        if {$net eq "NULL"} {
            error "trace_scan_chains: [$object getName] has an open SI"
        }
    }
    set clocks [lsort -unique $clocks]
    if {$flops == 0 || [llength $clocks] != 1} {
        error "trace_scan_chains: chain $chain has $flops flops on clocks {$clocks}"
    }
    puts $out "$chain $flops $inversions [lindex $clocks 0] $first $last"
    puts "trace_scan_chains: chain $chain, $flops flops, $inversions inversions, clock [lindex $clocks 0]"
    incr total_flops $flops
}
close $out

# Count the scan flops outside every chain
# Spare flops stand in no chain by design (Hickory-LCAL specification,
# section 9.1); each must have SI and SE tied, which the spare check
# proves, and they are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "trace_scan_chains: $total_flops of $scan_flops scan flops in $scan_chain_count chains, $spare_flops spare flops outside them"
if {$total_flops != $scan_flops} {
    error "trace_scan_chains: [expr {$scan_flops - $total_flops}] scan flops lie in no chain"
}
