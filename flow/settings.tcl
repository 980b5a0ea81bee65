# Layout settings of lcal

# Paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/lcal"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set func_sdc constraints/lcal_func.sdc
set shift_sdc constraints/lcal_shift.sdc

# Libraries at the slow corner
# LVT comes first: it gives the flops; RVT and SLVT follow.
# The macros have a typical view only.
source flow/libraries.tcl
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]

# Read LEF and Liberty
# Every stage reads the same views before its database.
proc read_views {} {
    global tech_lef cell_lefs macro_lefs platform_dir macro_masters
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libraries $platform_dir SS] {
        read_liberty $lib
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# Parasitics and layers
# Signals route on M2 to M7 (M1 stays inside the cells); M8 and M9 carry
# power only. Clock wires are estimated on M5, whose resistance is 19 ohm/um
# against the platform's 51 ohm/um average.
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7
set top_supply_layer M9
proc set_layout_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Floorplan
# The outline is release 1.0's and stays fixed, so that the chip keeps its
# floorplan: a core of 3,393 sites by 815 rows (183.222 x 220.05 um) and a
# 1.08 um margin, a die of 185.382 x 222.21 um. Release 1.0 sized it to 63%
# of its cells and macros, every flop at the area of its scan twin, with
# north-south 1.2 times east-west; the spare cells take their room from
# that outline's whitespace.
set core_sites 3393
set core_rows 815
set site_name asap7sc7p5t
set core_margin 1.08
set edge_keepout 20.0
set south_strip 20.0
set macro_halo_x 0.54
set macro_halo_y 1.08
set band_count 4
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Pins
# Long edges take horizontal layers, the south edge vertical ones.
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set clock_pin_layer M7
set south_pin_pitch 1.0
set pin_depth 0.3

# Tap cells
# The kit allows 30 um from any cell to a tap; a tap every 25 um along each
# row keeps every cell within 12.5 um.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M6 to M7 and M8 to M9 vias need wider cut pitches than pdngen's default
# to meet the kit's via spacing. With M7 to M9 at a 21.6 um pitch the
# static drop was 2.9%, and 16 to 20 mV in every 20 um square of the core,
# so it lay in the straps between crossings rather than at the macros. M7,
# M8 and M9 now repeat every 10.8 um, power and ground evenly spaced, and
# every M9 strap is a supply pin.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.50}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# Placement
# Weak cells, the four-drive flop without a scan twin and the delay cells
# stay out of repair.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* DFFASRHQN* DHL* DLL*}
set placement_density 0.60
set placement_overflow 0.05

# Lane cells
# The lane registers sit in narrow channels beside their banks and get a
# site of padding on each side.
set lane_cells {g_lane*}
set lane_padding 1

# Port strips
# Port flops lie within 10 um of their pins. They stand in up to two
# columns whose near sides lie these distances from the core edge, the
# second taken only where the first has no slot within two rows of the pin.
# An exclusive region as deep as the used columns plus 1 um, or as the
# strip's content at half fill if that is deeper, holds the flops, their
# reset gates, output inverters and port buffers, and keeps other cells out.
set port_strip 10.0
set port_columns {1.62 4.32}
set port_column_rows 2
set port_strip_fill 0.5
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Spare cells
# Islands of one fixed mix let a metal-only ECO build the usual late
# fixes: a gate in a register's D cone, a new reset value, an enable or
# mux, a sticky status bit, an inverted polarity. Each island has two rows
# (lower row first, role then master) and stands on a checkerboard of the
# pitch, which puts every point within one pitch (Manhattan) of an island;
# the plan keeps every logic cell within a reach below the 25 um rule, since
# later stages move cells. Islands keep a margin from the macro halos and
# the port strips, and clear of the clock root by its margin. The south
# strip gets islands at half the pitch, and each register group gets one
# where a pitch-sized bin holds enough of its flops and no island lies
# within the gap.
set spare_rows {
    {flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L tielo_0 TIELOx1_ASAP7_75t_L}
    {inv_1 INVx1_ASAP7_75t_L inv_3 INVx3_ASAP7_75t_L buf_2 BUFx2_ASAP7_75t_L buf_4 BUFx4_ASAP7_75t_L
     nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
     aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L}
}
set spare_reach 25.0
set spare_pitch 24.0
set spare_plan_reach 24.0
set spare_search 24.0
set spare_macro_margin 1.0
set spare_strip_margin 1.0
set spare_root_margin 20.0
set spare_groups {
    ring {u_ring/*}
    control {u_ctrl/*}
    lms_step {u_lms/step_* u_lms/shadow_* u_lms/changed* u_lms/saturated* u_lms/lower_done* u_lms/g_phase*u_channel/lower_error*}
    lane_control {g_lane*u_hlane/rmw_valid* g_lane*u_hlane/read_select* g_lane*u_hlane/forward_select* g_lane*u_hlane/rmw_flips*}
}
set spare_group_flops 4
set spare_group_gap 12.0
# Island bin limits at global placement: the density check's 70% less the
# largest rise of release 1.0's bins from global to detailed placement,
# for full bins (5.3 points) and for bins with under half their area in
# rows (7.1 points).
set spare_bin_limit 64.7
set spare_narrow_bin_limit 62.9

# Clock root
# The divider flops and the clock gates that make clk_half and clk_qtr stay
# in a box at clk_sym's pin (width and height in um, from the core's south
# edge), so that both divided clocks start within 10 um of the root.
set clock_root_cells {u_clkgen/u_half_gate/* u_clkgen/u_qtr_gate/* u_clkgen/divider_state*}
set clock_root_box {6.0 4.0}

# Scan
set scan_chain_count 16
set scan_ring_chain 15

# Corners
# Setup is repaired at SS and hold at FF. The typical corner serves the
# hand-off views only. The macros have a typical view only, which every
# corner takes.
set corners {slow fast}
set corner_tags {slow SS typical TT fast FF}
proc read_views_corners {{names ""}} {
    global tech_lef cell_lefs macro_lefs platform_dir macro_masters corners corner_tags
    if {$names eq ""} {
        set names $corners
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$names
    foreach corner $names {
        set tag [dict get $corner_tags $corner]
        foreach lib [corner_libraries $platform_dir $tag] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macro_masters {
            set lib $platform_dir/lib/NLDM/$macro.lib
            if {$corner ne [lindex $names 0]} {
                set lib [corner_copy $lib $macro $corner]
            }
            read_liberty -corner $corner $lib
        }
    }
}

# Copy a macro's typical view for one more corner
# A second library of the same name is dropped by the timer, which would
# leave that corner without the macros' checks. The run-time copy differs
# in its library name only.
proc corner_copy {lib macro corner} {
    global build_dir
    file mkdir $build_dir/views
    set copy $build_dir/views/${macro}_$corner.lib
    set input [open $lib]
    set text [read $input]
    close $input
    set output [open $copy w]
    puts -nonewline $output [regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$corner)"]
    close $output
    return $copy
}

# Clock tree
# A BUFx24 root, BUFx16f in the trunk and clusters of up to 32 sinks over
# 45 um took clk_sym's insertion at SS from 437 to 365 ps at the clock-tree
# stage, with the root at the pin; clusters of 24 over 30 um had 11 levels.
# SLVT clock buffers took clk_sym's routed insertion at SS from 370.6 to
# 324 ps against the 380 ps limit (runs M3 and W4). The skew bound leaves
# room to the 60 ps limit for routing and OCV.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew 25
set clock_cluster_size 32
set clock_cluster_diameter 45
set hold_margin 10
# Setup repair at global and detailed route aims past zero, so that the
# routed block keeps release 1.0's +17.0 ps at SS in sign-off; with no
# margin release 2.0's trials ended at +4.5 to +14.1 ps (runs X1 to X8).
set setup_margin 20
# Each macro's two 25 fF clock pins hang on a BUFx12f; a BUFx8 put the
# macros up to 85 ps behind their clock gate's net.
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_tolerance 12
set macro_balance_rounds 4

# Routing
# An M5 obstruction covers each macro's pin edge, from this far west of
# the macro to this far inside it (um).
set global_route_iterations 60
set macro_pin_edge_west 0.10
set macro_pin_edge_east 0.12
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
