# Scan shift mode of lcal

# Mark the clock tree state
# The flow sources this file once before the clock tree exists and again after
# it is built, with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Bypass the dividers
# scan_mode = 1 opens both divider clock gates to every clk_sym edge, so every domain but
# clk_ring shifts on clk_sym. scan_en stays free, so that shift paths and
# capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# clk_sym
set shift_period 10000
create_clock -name clk_sym -period $shift_period [get_ports clk_sym]
set_clock_uncertainty -setup 300 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]

# clk_ring
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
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
set port_budget 4000

# Ports on clk_sym
# Scan chains 0 to 14 shift on clk_sym; chain 15 holds the clk_ring flops.
set outside [at_mean_arrival clk_sym]
set sym_scan_in {}
set sym_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sym_scan_in "scan_in\[$chain\]"
    lappend sym_scan_out "scan_out\[$chain\]"
}
set sym_inputs [get_ports [concat {slc_soft* dec_flip* sync_pulse eq_frz_req eq_upd_ack scan_en} $sym_scan_in]]
set sym_outputs [get_ports [concat {llr_out* eq_frz_ack eq_upd_req} $sym_scan_out]]
set_input_delay {*}$outside -max $port_budget $sym_inputs
set_input_delay {*}$outside -min 0 $sym_inputs
set_output_delay {*}$outside -max $port_budget $sym_outputs
set_output_delay {*}$outside -min 0 $sym_outputs

# Ports on clk_ring
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_i_vld ring_i_dat* scan_in[15]}]
set ring_outputs [get_ports {ring_o_vld ring_o_dat* scan_out[15]}]
set_input_delay {*}$outside -max $port_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $port_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Crossings with clk_ring and the reset input
# Capture cycles cross between clk_ring and clk_sym, which the tester runs
# from its own sources; the ring node's transfers are held and qualified by
# synchronisers, so data that settles within one shift period is stable
# before it is taken.
set crossing_bound $shift_period

# Bound transfers from clk_ring into clk_sym
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_sym]
# Drop hold from clk_ring into clk_sym, whose phase to clk_ring is free
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sym]
# Bound transfers from clk_sym into clk_ring, scan_en among them
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sym] -to [get_clocks clk_ring]
# Drop hold from clk_sym into clk_ring, whose phase to clk_sym is free
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_ring]

# Bound the asynchronous reset to its two synchronisers (clk_sym and clk_ring)
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# Drop hold on the asynchronous reset, which the synchronisers take at any phase
set_false_path -hold -from [get_ports rst_n]
