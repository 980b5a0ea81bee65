# Placed netlist of lcal

# Read the database
# TEST_DATABASE names it. The netlist goes to NETLIST_DIR: placed.v as placed, and placed_func.v
# without the scan outputs, which the RTL ties to 0 until the chains exist.
source flow/settings.tcl
set netlist_dir $::env(NETLIST_DIR)
file mkdir $netlist_dir
read_views
read_db $::env(TEST_DATABASE)
set block [ord::get_db_block]

# Leave out cells without logic
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical_cells [$cell getName]
        }
    }
}

# Write the netlist as placed
write_verilog -remove_cells $physical_cells $netlist_dir/placed.v
puts "write_netlist: $netlist_dir/placed.v"

# Remove the scan outputs
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    error "write_netlist: found $removed scan outputs, expected 16"
}

# Write the functional copy
write_verilog -remove_cells $physical_cells $netlist_dir/placed_func.v
puts "write_netlist: $netlist_dir/placed_func.v without $removed scan outputs"
