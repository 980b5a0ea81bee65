# Floorplan of lcal

source flow/settings.tcl
read_views
read_verilog $build_dir/synth.v
link_design lcal
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure a master
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Find the scan twin of a flop
# A plain flop is replaced by its SDFH of the same drive and threshold.
proc scan_twin {master} {
    global scan_flop_map
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            return [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        }
    }
    return $master
}

# Sum cell and macro area
# Flops count at the area of their scan twin.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area [scan_twin $master]]}]
    }
}

# Lay out the fixed core on the placement grid
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (scan areas), macros %.1f um2, core %.2f x %.2f um, utilisation %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
# Banks are named g_lane[h], delay macros g_ram[m]; lane h belongs to phase
# h / 4 and band h / 8, delay macro m to band m.
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set banks {}
set delays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeregfile_128x64" && [regexp {g_lane\[(\d+)\]} $name -> lane]} {
        dict set banks $lane $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {g_ram\[(\d+)\]} $name -> ram]} {
        dict set delays $ram $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro [$inst getName] of $master has no place in the plan"
    }
}
set lanes_per_band [expr {[dict size $banks] / $band_count}]
if {[dict size $delays] != $band_count || $lanes_per_band * $band_count != [dict size $banks]} {
    error "floorplan: [dict size $banks] banks and [dict size $delays] delay macros do not fill $band_count bands"
}

# Place one macro
# Origins snap to the site grid, x towards the west so that no snap eats
# into the east keep-out; R0 keeps the pins on the west edge, facing the
# lane logic in the channel west of the macro. y snaps to a multiple of
# 2.16 um from the die origin, 8 rows and 45 M4 pitches, so that every M4
# pin of the macro lies on an M4 track; on the row grid alone the router
# found no access point for any macro pin (message in tools/README.rst).
set macro_y_grid 2.16
proc place_macro_at {inst x y} {
    global dbu site_width core_llx macro_y_grid
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width) * $site_width}]
    set y [expr {round($y / $macro_y_grid) * $macro_y_grid}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Place the macro rows
# Each band holds its two phases' banks west and east of its delay macro,
# in a row at the band's south side; each macro has its channel to the west.
set band_bottom [expr {$core_lly + $south_strip}]
set band_height [expr {($core_ury - $band_bottom) / $band_count}]
set slots [expr {$lanes_per_band + 1}]
set slot_pitch [expr {($core_width - 2 * $edge_keepout) / $slots}]
for {set band 0} {$band < $band_count} {incr band} {
    set row_y [expr {$core_ury - ($band + 1) * $band_height + $macro_halo_y}]
    set row [list]
    for {set j 0} {$j < $lanes_per_band} {incr j} {
        lappend row [dict get $banks [expr {$band * $lanes_per_band + $j}]]
    }
    set row [linsert $row [expr {$lanes_per_band / 2}] [dict get $delays $band]]
    set slot 0
    foreach inst $row {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {$core_llx + $edge_keepout + ($slot + 1) * $slot_pitch - $width}]
        place_macro_at $inst $x $row_y
        incr slot
    }
}
puts [format "floorplan: %d bands of %.1f um, macro slots %.2f um apart" $band_count $band_height $slot_pitch]


# Insert tap cells
# Rows are cut under each macro and its halo; every row piece, also the
# short ones beside macros, gets a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place one pin
# The pin is centred on a track of its layer, at the die edge, and as wide
# as the layer's wire: twice that width is not in M4's width table and broke
# its width and area rules at both long edges.
proc place_edge_pin {name layer side position} {
    global die_width die_height pin_depth
    set track [[[[ord::get_db] getTech] findLayer $layer] getPitch]
    set pitch [expr {double($track) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set position [expr {round($position / $pitch) * $pitch}]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    switch $side {
        west { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        east { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place pins of one long edge
# Each phase's pins spread over its half band, phase 0 at the north; layers
# alternate so that neighbours on one layer stand two tracks apart or more.
proc place_phase_pins {side phase_pins} {
    global band_bottom core_ury side_pin_layers
    set phase_height [expr {($core_ury - $band_bottom) / 8.0}]
    for {set phase 0} {$phase < 8} {incr phase} {
        set names [dict get $phase_pins $phase]
        set step [expr {$phase_height / [llength $names]}]
        set top [expr {$core_ury - $phase * $phase_height}]
        set index 0
        foreach name $names {
            set layer [lindex $side_pin_layers [expr {$index % [llength $side_pin_layers]}]]
            place_edge_pin $name $layer $side [expr {$top - ($index + 0.5) * $step}]
            incr index
        }
    }
}

# Order the west edge
# Symbol i of a word is slc_soft[7i+6:7i], phase i mod 8.
set west_pins [dict create]
for {set i 0} {$i < 72} {incr i} {
    for {set bit 0} {$bit < 7} {incr bit} {
        dict lappend west_pins [expr {$i % 8}] "slc_soft\[[expr {7 * $i + $bit}]\]"
    }
}
place_phase_pins west $west_pins

# Order the east edge
# Per phase, each symbol's LLR pair is followed by the flip bits of the same
# symbol in both words of the clk_half frame (s = i and s = 72 + i).
set east_pins [dict create]
for {set i 0} {$i < 72} {incr i} {
    for {set bit 0} {$bit < 12} {incr bit} {
        dict lappend east_pins [expr {$i % 8}] "llr_out\[[expr {12 * $i + $bit}]\]"
    }
    foreach symbol [list $i [expr {72 + $i}]] {
        for {set bit 0} {$bit < 2} {incr bit} {
            dict lappend east_pins [expr {$i % 8}] "dec_flip\[[expr {2 * $symbol + $bit}]\]"
        }
    }
}
place_phase_pins east $east_pins

# Order the south edge
# clk_sym takes the centre; the other pins alternate outwards from it.
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(slc_soft|llr_out|dec_flip)\[} $name] || $name eq "clk_sym"} {
        continue
    }
    lappend south_pins $name
}
set centre [expr {$die_width / 2}]
place_edge_pin clk_sym $clock_pin_layer south $centre
set index 0
foreach name [lsort -dictionary $south_pins] {
    set distance [expr {($index / 2 + 1) * $south_pin_pitch}]
    set position [expr {$index % 2 ? $centre + $distance : $centre - $distance}]
    set layer [expr {$name eq "clk_ring" ? $clock_pin_layer : [lindex $south_pin_layers 0]}]
    place_edge_pin $name $layer south $position
    incr index
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails follow the rows; M5 and M6 straps cross the core and the
# macros; M7 joins them to the M8 and M9 straps, which carry the block's
# supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Build the macro grid
# The macros' supply stripes run on M4; M5 straps over each macro join them
# to the core's M6 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Save
write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
