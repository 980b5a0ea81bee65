# SLVT share of lcal's cells
# Fails above 35% (seen on a copy of the placed database with every cell
# swapped to its SLVT twin).

# Read the database
# CHECK_DB names it.
source flow/settings.tcl
read_views
read_db $::env(CHECK_DB)
set limit 35.0

# Count cells by threshold
# Taps, fill and macros are no logic cells and are left out. Spare cells
# are counted apart from the logic cells; the share is taken both ways.
set counts [dict create L 0 R 0 SL 0]
set spares [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr spares $flavor
    } else {
        dict incr counts $flavor
    }
}
set spare_total [tcl::mathop::+ {*}[dict values $spares]]
puts [format "spare cells: %d LVT, %d RVT, %d SLVT of %d" [dict get $spares L] [dict get $spares R] \
    [dict get $spares SL] $spare_total]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL: no kit cell found in $::env(CHECK_DB)"
    exit 1
}

# Verdict
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "logic cells: %d LVT, %d RVT, %d SLVT of %d" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total]
puts [format "SLVT share with the spare cells %.2f%%" \
    [expr {100.0 * ([dict get $counts SL] + [dict get $spares SL]) / ($total + $spare_total)}]]
if {$share > $limit} {
    puts [format "FAIL: SLVT share %.2f%% over %.0f%%" $share $limit]
    exit 1
}
puts [format "pass: SLVT share %.2f%% within %.0f%%" $share $limit]
exit 0
