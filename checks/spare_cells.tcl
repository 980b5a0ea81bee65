# Spare-cell check of lcal
# Seen to fail once: on a copy of the final database with one island's
# NAND2 removed, one spare output connected to another island's tie net
# and one island removed, it named each fault (126 cells beyond 25 um)
# and exited 1 (run X2). On the ECO's layout a list of used spares with one
# idle spare flop added, and one without a used OR2, each made it exit 1
# (run E2).

# Read the database
# CHECK_DB names it. CHECK_USED_SPARES may name a file that lists the spare
# cells an ECO has used; those must drive a load, and every other spare
# must still be free.
source flow/settings.tcl
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Report one finding
proc finding {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} {
        incr failures
    }
}

# Name the mix that every island holds
set mix [dict create]
foreach row $spare_rows {
    foreach {role master} $row {
        dict set mix $role $master
    }
}

# Gather the islands
# A spare cell is named spare_NNN_ROLE; its island is spare_NNN.
set islands [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_\d+)_(\w+)$} $name -> island role]} {
        dict set islands $island $role $inst
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    if {[lsearch -glob $filler_cells [$master getName]] >= 0} {
        continue
    }
    lappend logic_cells $inst
}
finding [expr {[dict size $islands] > 0}] "[dict size $islands] islands found"

# Read the list of used spares
set used [dict create]
if {[info exists ::env(CHECK_USED_SPARES)]} {
    set channel [open $::env(CHECK_USED_SPARES)]
    foreach name [split [string trim [read $channel]]] {
        if {$name ne ""} {
            dict set used $name 0
        }
    }
    close $channel
    set unknown [lmap name [dict keys $used] {
        expr {[regexp {^(spare_\d+)_(\w+)$} $name -> island role] && [dict exists $islands $island $role] ? [continue] : $name}
    }]
    finding [expr {[llength $unknown] == 0}] "[dict size $used] spare cells listed as used, [llength $unknown] of them no spare cell: $unknown"
}

# Check each island's mix, ties and outputs
# Every input but a flop's clock lies on the island's own tie net, which
# its TIELO drives and which reaches nothing else. No output but the tie
# cell's reaches a net with a load. Each flop's clock pin is on a clock net.
set spare_count 0
set short_mix 0
set bad_ties 0
set open_outputs 0
set bad_clocks 0
set island_boxes [dict create]
dict for {island cells} $islands {
    dict for {role master} $mix {
        if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master} {
            incr short_mix
            puts "  $island: no $role of $master"
        }
    }
    set tie_net "NULL"
    if {[dict exists $cells tielo_0]} {
        set tie_net [[[dict get $cells tielo_0] findITerm L] getNet]
    }
    set xl ""
    dict for {role inst} $cells {
        incr spare_count
        set box [$inst getBBox]
        if {[dict exists $used [$inst getName]]} {
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                }
            }
            dict set used [$inst getName] $loads
        }
        if {$xl eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
        } else {
            set xl [expr {min($xl, [$box xMin])}]
            set yl [expr {min($yl, [$box yMin])}]
            set xh [expr {max($xh, [$box xMax])}]
            set yh [expr {max($yh, [$box yMax])}]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[dict exists $used [$inst getName]] && $pin ne "CLK"} {
                continue
            }
            if {[$iterm isInputSignal] && $pin eq "CLK"} {
                if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                    incr bad_clocks
                    puts "  $island: $role clock pin is not on a clock net"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL" || $net ne $tie_net} {
                    incr bad_ties
                    puts "  $island: $role/$pin is not on the island's tie net"
                }
            } elseif {[$iterm isOutputSignal] && $role ne "tielo_0"} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    incr open_outputs
                    puts "  $island: $role/$pin drives [$net getName]"
                }
            }
        }
    }
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {![string match ${island}_* [[$iterm getInst] getName]]} {
                incr bad_ties
                puts "  $island: the tie net reaches [[$iterm getInst] getName]"
            }
        }
    }
    dict set island_boxes $island [list $xl $yl $xh $yh]
}
set idle [lmap name [dict keys $used] { expr {[dict get $used $name] > 0 ? [continue] : $name} }]
if {[dict size $used] > 0} {
    finding [expr {[llength $idle] == 0}] "[expr {[dict size $used] - [llength $idle]}] of [dict size $used] used spare cells drive a load; idle: $idle"
}
finding [expr {$short_mix == 0}] "$short_mix cells missing from the islands' mix of [dict size $mix]"
finding [expr {$bad_ties == 0}] "$bad_ties spare inputs off their island's tie net, or tie loads outside the island"
finding [expr {$open_outputs == 0}] "$open_outputs spare outputs connected"
finding [expr {$bad_clocks == 0}] "$bad_clocks spare flops off a clock net"

# Measure each logic cell's distance to the nearest island
# Manhattan distance from the cell's centre to the island's bounding box.
set reach [expr {int(round($spare_reach * $dbu))}]
set boxes [dict values $island_boxes]
set far 0
set farthest 0
foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach island $boxes {
        lassign $island xl yl xh yh
        set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0)}]
        set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0)}]
        set distance [expr {$dx + $dy}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            if {$nearest <= $reach / 2} {
                break
            }
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        incr far
        if {$far <= 5} {
            puts [format "  %s at %.2f, %.2f um is %s um from the nearest island" [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {$nearest eq "" ? "unknown" : double($nearest) / $dbu}]]
        }
    }
    if {$nearest ne ""} {
        set farthest [expr {max($farthest, $nearest)}]
    }
}
finding [expr {$far == 0}] [format "%d of %d logic cells beyond %.1f um of an island, the farthest %.2f um" \
    $far [llength $logic_cells] $spare_reach [expr {double($farthest) / $dbu}]]

# Report the share of spare cells
set share [expr {100.0 * $spare_count / [llength $logic_cells]}]
finding [expr {$share >= 0.3 && $share <= 1.0}] \
    [format "%d spare cells in %d islands, %.2f%% of %d logic cells (0.3%% to 1%%)" \
    $spare_count [dict size $islands] $share [llength $logic_cells]]

# Verdict
if {$failures > 0} {
    puts "spare cell check: $failures failed"
    exit 1
}
puts "spare cell check: passed"
exit 0
