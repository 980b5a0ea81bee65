# Functional mode of lcal

# Mark the clock tree state
# The flow sources this file once before the clock tree exists and again after
# it is built, with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Hold the scan controls in functional mode
# scan_mode lets the divider's clock gates pick the edges and scan_en keeps the
# flops on their functional data inputs.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held off, so only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# clk_sym
set sym_period 677.5
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
set_clock_uncertainty -setup 20.3 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]

# clk_half
# clk_sym passes a clock gate on the edges that enter divider states 0 and 2,
# so clk_half rises with every second clk_sym edge and is high for half a
# clk_sym period. It rises together with clk_qtr on the edge that enters
# state 0.
create_generated_clock -name clk_half -source [get_ports clk_sym] -edges {1 2 5} \
    [get_pins u_clkgen/u_half_gate/u_icg/GCLK]
set_clock_uncertainty -setup 40.65 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# clk_qtr
# The second clock gate passes only the edge that enters state 0.
create_generated_clock -name clk_qtr -source [get_ports clk_sym] -edges {1 2 9} \
    [get_pins u_clkgen/u_qtr_gate/u_icg/GCLK]
set_clock_uncertainty -setup 81.3 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# clk_ring
set ring_period 10000
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Propagate clocks once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%
# Both register file macros have a typical Liberty view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl

# Slicer input, west edge
set outside [at_mean_arrival clk_sym]
set_input_delay {*}$outside -max [expr {0.65 * $sym_period}] [get_ports slc_soft*]
set_input_delay {*}$outside -min 0 [get_ports slc_soft*]

# LLR output, east edge
set_output_delay {*}$outside -max [expr {0.65 * $sym_period}] [get_ports llr_out*]
set_output_delay {*}$outside -min 0 [get_ports llr_out*]

# Sync pulse, south edge
set_input_delay {*}$outside -max 340 [get_ports sync_pulse]
set_input_delay {*}$outside -min 0 [get_ports sync_pulse]

# Flip mask, east edge
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 610 [get_ports dec_flip*]
set_input_delay {*}$outside -min 0 [get_ports dec_flip*]

# Equalizer handshake, south edge
set outside [at_mean_arrival clk_qtr]
set_input_delay {*}$outside -max 1355 [get_ports {eq_frz_req eq_upd_ack}]
set_input_delay {*}$outside -min 0 [get_ports {eq_frz_req eq_upd_ack}]
set_output_delay {*}$outside -max 1355 [get_ports {eq_frz_ack eq_upd_req}]
set_output_delay {*}$outside -min 0 [get_ports {eq_frz_ack eq_upd_req}]

# Register ring, south edge
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 [get_ports {ring_i_vld ring_i_dat*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_i_vld ring_i_dat*}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_o_vld ring_o_dat*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_o_vld ring_o_dat*}]

# Scan pins, south edge
# The scan pins carry no data in this mode. Each keeps its shift mode share of
# 40% of a period of the clock that its chain shifts on: chains 0 to 14 on
# clk_sym and chain 15 on clk_ring.
set scan_share 0.40
set outside [at_mean_arrival clk_sym]
set sym_scan_in {}
set sym_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sym_scan_in "scan_in\[$chain\]"
    lappend sym_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max [expr {$scan_share * $sym_period}] [get_ports $sym_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $sym_scan_in]
set_output_delay {*}$outside -max [expr {$scan_share * $sym_period}] [get_ports $sym_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $sym_scan_out]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Crossings with clk_ring and the reset input
# Each transfer between clk_ring and the core clocks is held and qualified by a
# toggle that passes two synchroniser stages of the receiving clock. Data that
# settles within one clk_sym period is therefore stable before it is taken.
set crossing_bound $sym_period

# Bound transfers from clk_ring into the core clocks
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks {clk_sym clk_half clk_qtr}]
# Drop hold from clk_ring into the core clocks, whose phase to clk_ring is free
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_sym clk_half clk_qtr}]
# Bound transfers from the core clocks into clk_ring
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks {clk_sym clk_half clk_qtr}] -to [get_clocks clk_ring]
# Drop hold from the core clocks into clk_ring, whose phase to them is free
set_false_path -hold -from [get_clocks {clk_sym clk_half clk_qtr}] -to [get_clocks clk_ring]

# Bound the asynchronous reset to its two synchronisers (clk_sym and clk_ring)
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# Drop hold on the asynchronous reset, which the synchronisers take at any phase
set_false_path -hold -from [get_ports rst_n]
