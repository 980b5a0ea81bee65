# Scan flop swap of lcal

source flow/settings.tcl
read_views
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}

# Swap one flop for its scan twin
# The plain and scan flops differ in their pins, so the instance is made
# anew under its own name with the same connections, and SE is tied to
# scan_en; SI stays open until the chains are stitched.
proc swap_flop {inst scan_master} {
    global block scan_enable
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
}

# Swap every plain flop
# Each DFFHQNxN becomes SDFHxN of the same threshold; both store on the
# rising edge and drive QN.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $master]} {
            set scan_name [string map [list $plain $scan] $master]
            set scan_master [$db findMaster $scan_name]
            if {$scan_master eq "NULL"} {
                error "scan_swap: no scan twin $scan_name for [$inst getName]"
            }
            swap_flop $inst $scan_master
            dict incr swapped $scan_name
        }
    }
}

# Refuse flops without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan_swap: [$inst getName] of [$master getName] has no scan twin"
    }
}
global_connect

# Save
set total 0
dict for {name count} $swapped {
    puts "scan_swap: $count $name"
    incr total $count
}
puts "scan_swap: $total flops swapped"
write_db $build_dir/scan_swap.odb
