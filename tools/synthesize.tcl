# Synthesis of lcal

# Read the arguments
# The words are the run (netlist or units), the build folder, threads, the
# SDC and the RTL files. The units run keeps the border of every lcal_*
# module and writes only the cell count per unit; the netlist run builds
# flat and writes synth.v.
lassign $argv run build_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $build_dir/reports

# Read slow libraries, LVT first
# The flow's list names one version of each library, the set that the
# layout stages and sign-off read. The first library read sets the time
# unit (ps) and wins cell-name ties, so the macros' Liberty (in ns) comes
# last.
source flow/libraries.tcl
foreach lib [corner_libraries $platform SS] {
    read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin; scan flops and clock gates are placed by the
# scan stage and the RTL, never inferred; the platform bars its weak cells.
set_dont_use {DFFHQx4_* SDF* ICG* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_flatten_separator /
set_thread_count $threads

# Keep unit borders for the count
if {$run eq "units"} {
    set_keep_hierarchy -in_place lcal_*
}

# Read sources
read_rtl -top lcal {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Build the units run
# It writes into the same folder as the netlist run, so it keeps no stages:
# its stages of a hierarchical build, left over those of the flat netlist,
# gave the equivalence proof no answer after 15 minutes.
if {$run eq "units"} {
    synthesize
    report_cell_usage > $build_dir/reports/synth_units_raw.txt
    exit 0
}

# Build the netlist
# Its stages guide the equivalence proof of this netlist.
synthesize -stages $build_dir/stages
report_results > $build_dir/reports/synth_results.txt
report_cell_usage > $build_dir/reports/synth_cells.txt
report_design_area > $build_dir/reports/synth_area.txt
write_netlist $build_dir/synth.v
