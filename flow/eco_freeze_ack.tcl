# Freeze acknowledge ECO of lcal

# Read the release database
# RELEASE_BUILD holds the routed release 2.0 database, ECO_BUILD takes the
# edited database and the reports. The change uses spare cells and metal
# only: no cell is added, removed, moved or resized. Routing follows in
# flow/eco_route_held.tcl and flow/eco_finish.tcl.
source flow/settings.tcl
set release_dir $::env(RELEASE_BUILD)
set eco_dir $::env(ECO_BUILD)
set eco_reports $eco_dir/reports
file mkdir $eco_reports
read_views
read_db $release_dir/final.odb
read_sdc $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_prefix eco2_
set cone_depth 5
set change_log {}

# Keep M6 and M7 as release 2.0 has them
# The ECO's nets route on M2 to M5 (flow/eco_route_held.tcl), and a net that
# it taps must have no wire above M5, since it loses its wires.
set held_layers {M6 M7}

# Record a change for the report
# The database escapes the hierarchy separator and brackets in names.
proc log_change {text} {
    global change_log
    set text [string map {\\ ""} $text]
    lappend change_log $text
    puts "eco_freeze_ack: $text"
}

# Give a net's name without the database's escapes
proc net_name {net} {
    string map {\\ ""} [$net getName]
}

# Find a register by its RTL name
# Synthesis keeps register names and appends the cell kind after a '$'.
proc find_register {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_freeze_ack: [llength $found] registers match $prefix"
    }
    return [lindex $found 0]
}

# Return the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect the nets that buffers and inverters derive from a net
# Each net maps to 1 where it carries the start net's complement.
proc polarity_tree {start} {
    set tree [dict create]
    set queue [list [list $start 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $tree [$net getName]]} {
            continue
        }
        dict set tree [$net getName] $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [[$load findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$load findITerm Y] getNet] [expr {1 - $inverted}]]
            }
        }
    }
    return $tree
}

# Assign a register's value to its output tree
# An SDFH flop has only QN, so its own net carries the register's complement.
set register_trees [dict create]
proc assign_register {assignment_name register value} {
    global register_trees
    upvar $assignment_name assignment
    set key [$register getName]
    if {![dict exists $register_trees $key]} {
        dict set register_trees $key [polarity_tree [[$register findITerm QN] getNet]]
    }
    dict for {name inverted} [dict get $register_trees $key] {
        dict set assignment $name [expr {$value ^ !$inverted}]
    }
}

# Turn a Liberty function into a Tcl expression over pin values
set function_cache [dict create]
proc pin_expression {master pin} {
    global function_cache
    set key "$master/$pin"
    if {[dict exists $function_cache $key]} {
        return [dict get $function_cache $key]
    }
    set function [get_property [get_lib_pins */$master/$pin] function]
    if {$function eq ""} {
        error "eco_freeze_ack: no function for $master/$pin"
    }
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]} $function] {
        switch -- $token {
            "*" { append expression " && " }
            "+" { append expression " || " }
            "^" { append expression " ^ " }
            "!" { append expression "!" }
            "(" - ")" { append expression $token }
            default { append expression "\$pins($token)" }
        }
    }
    dict set function_cache $key $expression
    return $expression
}

# Evaluate a net from the assigned nets
# The walk goes back through logic cells only; a register output or a port
# that the assignment leaves open makes the value unknown ("").
proc net_value {net assignment_name} {
    upvar $assignment_name assignment
    if {[dict exists $assignment [$net getName]]} {
        return [dict get $assignment [$net getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
        return ""
    }
    set inst [$driver getInst]
    array set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [net_value [$iterm getNet] assignment]
        if {$value eq ""} {
            return ""
        }
        set pins([[$iterm getMTerm] getName]) $value
    }
    set value [expr [pin_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]] ? 1 : 0]
    dict set assignment [$net getName] $value
    return $value
}

# List the logic nets in front of a pin, level by level
proc cone_nets {iterm depth_limit} {
    set level [list [$iterm getNet]]
    set seen [dict create]
    set nets {}
    for {set depth 0} {$depth < $depth_limit && [llength $level] > 0} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend nets $net
            set driver [net_driver $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set level $next
    }
    return $nets
}

# Find the nets in a cone whose value follows a rule
# For every row of the truth table, the proc that builds the row gives the
# assignment and the wanted value; a net matches when it is known in every
# row and equal to the wanted value (polarity 0) or to its complement
# (polarity 1) throughout.
proc matching_nets {candidates rows} {
    set matches {}
    foreach net $candidates {
        foreach polarity {0 1} {
            set ok 1
            foreach row $rows {
                lassign $row assignment wanted
                set value [net_value $net assignment]
                if {$value eq "" || $value != ($wanted ^ $polarity)} {
                    set ok 0
                    break
                }
            }
            if {$ok} {
                lappend matches [list $net $polarity]
            }
        }
    }
    return $matches
}

# Pick the net of one polarity, or stop
proc pick_net {matches polarity what} {
    foreach match $matches {
        if {[lindex $match 1] == $polarity} {
            return [lindex $match 0]
        }
    }
    error "eco_freeze_ack: no net found for $what (matches: [lmap match $matches {list [net_name [lindex $match 0]] [lindex $match 1]}])"
}

# Registers that the change touches or reads
set ack_register [find_register u_ctrl/eq_frz_ack]
set reply_register [find_register {u_ctrl/ring_rsp_data[5]}]
set freeze_register [find_register u_ctrl/freeze_in]
set request_register [find_register u_ctrl/eq_upd_req]
set reset_register [find_register u_clkgen/rst_qtr]
set enable_register [find_register {u_ctrl/adapt_enable}]
set data0_register [find_register {u_ctrl/command_data[0]}]
set data5_register [find_register {u_ctrl/command_data[5]}]
set read_valid_register [find_register u_ctrl/read_valid]
set address_registers {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_registers [find_register "u_ctrl/command_addr\[$bit\]"]
}
foreach register [list $ack_register $reply_register $enable_register] {
    log_change "register [$register getName] ([[$register getMaster] getName])"
}

# List the layers of a net's wires
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

# Tell whether a net has wires on a held layer
proc on_held_layers {net} {
    global held_layers
    foreach layer [wire_layers $net] {
        if {$layer in $held_layers} {
            return 1
        }
    }
    return 0
}

# Find the core's reset
# The clk_qtr reset register and the buffers and inverters behind it; each
# gate takes the net of the polarity it needs nearest to it.
set reset_tree [polarity_tree [[$reset_register findITerm QN] getNet]]
proc reset_net {high x y} {
    global reset_tree block
    set best ""
    set best_distance 0
    dict for {name inverted} $reset_tree {
        # QN is low in reset, so an inverted net is high in reset
        if {$inverted != $high} {
            continue
        }
        set net [$block findNet $name]
        if {[on_held_layers $net]} {
            continue
        }
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_freeze_ack: no reset net of that polarity below the held layers"
    }
    return $best
}

# Find the acknowledge's hold-off condition
# In front of eq_frz_ack's D, the net that is 1 when the freeze flop holds
# 0, eq_upd_req is 1 or the reset is asserted: the acknowledge without its
# state term. Its complement lets the acknowledge rise.
set rows {}
foreach freeze {0 1} {
    foreach request {0 1} {
        foreach reset {0 1} {
            set assignment [dict create]
            assign_register assignment $freeze_register $freeze
            assign_register assignment $request_register $request
            assign_register assignment $reset_register $reset
            lappend rows [list $assignment [expr {!$freeze || $request || $reset}]]
        }
    }
}
set hold_off_net [pick_net [matching_nets [cone_nets [$ack_register findITerm D] $cone_depth] $rows] 0 "the acknowledge's hold-off"]
log_change "acknowledge hold-off (freeze flop 0, eq_upd_req 1 or reset): [net_name $hold_off_net]"

# Find CONTROL's write enable
# The net in front of CONTROL bit 0 (the enable) that selects write data
# bit 0 against the register's own value, outside reset; both polarities.
set rows {}
foreach select {0 1} {
    foreach data {0 1} {
        foreach own {0 1} {
            lappend rows [list [list $select $data $own] [expr {$select ? $data : $own}]]
        }
    }
}
set enable_candidates [cone_nets [$enable_register findITerm D] $cone_depth]
proc enable_rows {candidate rows} {
    global data0_register enable_register reset_register
    set table {}
    foreach row $rows {
        lassign $row inputs wanted
        lassign $inputs select data own
        set assignment [dict create]
        assign_register assignment $reset_register 0
        assign_register assignment $data0_register $data
        assign_register assignment $enable_register $own
        dict set assignment [$candidate getName] $select
        lappend table [list $assignment $wanted]
    }
    return $table
}
# The net that closes the cone may carry either polarity; the other one is
# taken from an inverter that the net already drives.
set enable_match ""
foreach candidate $enable_candidates {
    foreach polarity {0 1} {
        set ok 1
        foreach entry [enable_rows $candidate $rows] {
            lassign $entry assignment wanted
            set select [dict get $assignment [$candidate getName]]
            dict set assignment [$candidate getName] [expr {$select ^ $polarity}]
            set value [net_value [[$enable_register findITerm D] getNet] assignment]
            if {$value eq "" || $value != $wanted} {
                set ok 0
                break
            }
        }
        if {$ok && $enable_match eq ""} {
            set enable_match [list $candidate $polarity]
        }
    }
}
if {$enable_match eq ""} {
    error "eco_freeze_ack: CONTROL's write enable not found in front of [$enable_register getName]/D"
}
lassign $enable_match enable_net enable_polarity
set write_enable ""
set write_enable_inverted ""
dict for {name inverted} [polarity_tree $enable_net] {
    set net [$block findNet $name]
    if {($inverted ^ $enable_polarity) == 0 && $write_enable eq ""} {
        set write_enable $net
    }
    if {($inverted ^ $enable_polarity) == 1 && $write_enable_inverted eq ""} {
        set write_enable_inverted $net
    }
}
if {$write_enable eq "" || $write_enable_inverted eq ""} {
    error "eco_freeze_ack: CONTROL's write enable [net_name $enable_net] has no net of the other polarity"
}
log_change "CONTROL write enable [net_name $write_enable], its complement [net_name $write_enable_inverted]"

# Find the CONTROL address decode that reply data uses
# In front of reply data bit 4 (CONTROL's load request bit), the net whose
# value over the ten command address bits is address 0x000.
set rows {}
for {set address 0} {$address < 1024} {incr address} {
    set assignment [dict create]
    for {set bit 0} {$bit < 10} {incr bit} {
        assign_register assignment [lindex $address_registers $bit] [expr {($address >> $bit) & 1}]
    }
    lappend rows [list $assignment [expr {$address == 0}]]
}
set reply4_register [find_register {u_ctrl/ring_rsp_data[4]}]
set decode_matches [matching_nets [cone_nets [$reply4_register findITerm D] $cone_depth] $rows]
set decode_net ""
foreach match $decode_matches {
    lassign $match net polarity
    if {$polarity == 0} {
        set decode_net $net
        break
    }
    # Take the decode's complement from an inverter that the net drives, or
    # from the input of the inverter that drives it
    dict for {name inverted} [polarity_tree $net] {
        if {$inverted} {
            set decode_net [$block findNet $name]
            break
        }
    }
    set driver [net_driver $net]
    if {$decode_net eq "" && $driver ne "" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        set decode_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$decode_net ne ""} {
        break
    }
}
if {$decode_net eq ""} {
    error "eco_freeze_ack: no CONTROL address decode in front of reply data bit 4"
}
log_change "CONTROL address decode [net_name $decode_net]"

# Find write data bit 5 and the other register outputs
# Each flop's QN carries its register's complement.
set data5_inverted [[$data5_register findITerm QN] getNet]
set ack_inverted [[$ack_register findITerm QN] getNet]
set read_valid_net ""
dict for {name inverted} [polarity_tree [[$read_valid_register findITerm QN] getNet]] {
    if {$inverted} {
        set read_valid_net [$block findNet $name]
        break
    }
}
if {$read_valid_net eq ""} {
    error "eco_freeze_ack: no net carries read_valid itself"
}
log_change "write data bit 5 complement [net_name $data5_inverted], acknowledge complement [net_name $ack_inverted], read_valid [net_name $read_valid_net]"

# Gather the spare islands
# A spare cell is named spare_NNN_ROLE. A cell is free while every input
# but a flop's clock lies on its island's tie net and no output has a net.
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> island role]} {
        dict set islands $island $role $inst
    }
}
log_change "[dict size $islands] spare islands"
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Name a spare flop's clock
proc flop_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# List the cells on a flop's clock path up to its clock's source
# The clock's source is the generated clock's pin (a divider clock gate),
# so any clock gate met before it would gate the flop.
proc clock_path_cells {inst clock} {
    global block
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set net [[$inst findITerm CLK] getNet]
    set cells {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $cells
        }
        set name "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
        if {$name eq $source} {
            return $cells
        }
        set driver_inst [$driver getInst]
        lappend cells $driver_inst
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            return $cells
        }
        set net [$input getNet]
    }
}

# Pick the nearest island that holds every role free
# A role "flop" takes either flop of the island whose clock is the one
# asked for. Returns the island and a dict from role to cell.
proc nearest_island {register roles clock} {
    global islands
    lassign [$register getLocation] x y
    set best ""
    set best_distance 0
    dict for {island cells} $islands {
        set chosen [dict create]
        foreach role $roles {
            if {$role eq "flop"} {
                foreach flop_role {flop_0 flop_1} {
                    set inst [dict get $cells $flop_role]
                    if {[spare_free $inst] && [flop_clock $inst] eq $clock} {
                        dict set chosen flop $inst
                        break
                    }
                }
            } elseif {[dict exists $cells $role] && [spare_free [dict get $cells $role]]} {
                dict set chosen $role [dict get $cells $role]
            }
        }
        if {[dict size $chosen] != [llength $roles]} {
            continue
        }
        lassign [[dict get $cells tielo_0] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $island $chosen]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_freeze_ack: no island holds $roles free"
    }
    log_change [format "island %s for %s: %.1f um from %s" [lindex $best 0] $roles \
        [expr {double($best_distance) / $::dbu}] [$register getName]]
    return [lindex $best 1]
}

# Connect pins, keeping a list of the nets whose pins change
set touched_nets [dict create]
set used_spares {}
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}
# The islands' gates and tie nets are dont_touch; the flag is lifted for
# the edit and set again after it.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set old_flag [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_flag
    }
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    global block eco_prefix
    set net [odb::dbNet_create $block $eco_prefix$name]
    $net setSigType SIGNAL
    return $net
}
proc use_spare {inst connections} {
    global used_spares
    lappend used_spares [$inst getName]
    set text {}
    set flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        attach $inst $pin $net
        lappend text "$pin [net_name $net]"
    }
    $inst setDoNotTouch $flag
    log_change "[$inst getName] ([[$inst getMaster] getName]): [join $text {, }]"
}

# Move a register's D pin onto a new net, returning the old one
proc move_d_pin {register name} {
    set d_pin [$register findITerm D]
    set old [$d_pin getNet]
    set new [new_net $name]
    touch $old
    $d_pin disconnect
    $d_pin connect $new
    touch $new
    return [list $old $new]
}

# Build CONTROL bit 5
# The spare flop holds the bit itself, so QN gives its complement.
# next = reset | (write ? data5 : bit): the AOI22 muxes the complements,
# the OR2 forces 1 in reset.
set cells [nearest_island $enable_register {flop aoi22 or2} clk_qtr]
set bit_flop [dict get $cells flop]
set bit_inverted [new_net ack_before_sync_n]
set bit_mux [new_net ack_before_sync_mux]
set bit_next [new_net ack_before_sync_next]
lassign [[dict get $cells or2] getLocation] gate_x gate_y
use_spare [dict get $cells aoi22] [list A1 $write_enable A2 $data5_inverted B1 $write_enable_inverted B2 $bit_inverted Y $bit_mux]
use_spare [dict get $cells or2] [list A [reset_net 1 $gate_x $gate_y] B $bit_mux Y $bit_next]
use_spare $bit_flop [list D $bit_next QN $bit_inverted]
log_change "CONTROL bit 5 register [$bit_flop getName], clock [flop_clock $bit_flop]"

# Check that no clock gate lies on the flop's clock path
# The register must take every CONTROL write and every reset edge, so its
# leaf must be ungated below the clock's source.
set clock_cells [clock_path_cells $bit_flop clk_qtr]
foreach cell $clock_cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
        error "eco_freeze_ack: clock gate [$cell getName] on the clock path of [$bit_flop getName]"
    }
}
log_change "clock path of [$bit_flop getName] to clk_qtr's source: [llength $clock_cells] buffers, no clock gate: [lmap cell $clock_cells {$cell getName}]"

# Let the acknowledge rise in WAIT_SYNC
# next = old | (!hold_off & (bit | ack)), the bit and ack as complements.
set cells [nearest_island $ack_register {and2 nor2 or2} ""]
lassign [move_d_pin $ack_register ack_next] ack_old ack_next
set ack_either [new_net ack_either_n]
set ack_early [new_net ack_wait_sync]
use_spare [dict get $cells and2] [list A $bit_inverted B $ack_inverted Y $ack_either]
use_spare [dict get $cells nor2] [list A $hold_off_net B $ack_either Y $ack_early]
use_spare [dict get $cells or2] [list A $ack_old B $ack_early Y $ack_next]

# Return bit 5 in CONTROL's read data
# next = old | (read_valid & CONTROL address & bit).
set cells [nearest_island $reply_register {nand2 nor2 or2} ""]
lassign [move_d_pin $reply_register reply5_next] reply_old reply_next
set reply_control [new_net reply_control_n]
set reply_bit [new_net reply_bit5]
use_spare [dict get $cells nand2] [list A $read_valid_net B $decode_net Y $reply_control]
use_spare [dict get $cells nor2] [list A $reply_control B $bit_inverted Y $reply_bit]
use_spare [dict get $cells or2] [list A $reply_old B $reply_bit Y $reply_next]
log_change "spare cells used: [join $used_spares { }]"

# List the nets to route again
# Only nets whose pins changed are routed again, by the held-layer routing
# stage; a tapped net must have no wire on a held layer, which it would lose.
set touched [dict values $touched_nets]
foreach net $touched {
    if {[on_held_layers $net]} {
        error "eco_freeze_ack: [net_name $net] has wires on [join $held_layers { or }] and would lose them"
    }
}
log_change "nets to route again ([llength $touched]): [lsort [lmap net $touched {net_name $net}]]"

# Save the edited database
# The touched nets keep their old wires here; the routing stage drops them.
write_db $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def

# Write the reports
proc write_lines {path lines} {
    set report [open $path w]
    puts $report [join $lines \n]
    close $report
}
write_lines $eco_reports/eco_changes.txt $change_log
write_lines $eco_reports/eco_touched_nets.txt [lsort [lmap net $touched {$net getName}]]
write_lines $eco_reports/eco_spares.txt $used_spares
write_lines $eco_reports/eco_registers.txt [list "[$bit_flop getName] u_ctrl/ack_before_sync"]

# Write the attributes that a DEF does not carry
# The finishing stage reads the routed DEF and gives every instance and net
# back its placement status and dont_touch flag from this list.
set attributes {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED" || [$inst isDoNotTouch]} {
        lappend attributes [list inst [$inst getName] $status [$inst isDoNotTouch]]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend attributes [list net [$net getName] 1]
    }
}
write_lines $eco_dir/eco_attributes.txt $attributes
log_change "[llength $attributes] instance and net attributes written for the finishing stage"
