# Equivalence and netlist simulation commands of lcal

# Prove a netlist against the RTL: work folder, netlist, synthesis stages, RTL files
EQUIVALENCE = sh tools/equivalence.sh

# Simulate in four states from X: top module, then files and plusargs
# Netlists run with the kit's cell models and without their timing checks.
SIMULATE = $(SIMULATOR) sim --threads 1 --top
SIMULATE_NETLIST = $(SIMULATOR) sim --threads 1 -nospecify --top
SIMULATE_DEFINE = +define+

# Prove that a changed netlist differs from the release only at named registers
EQUIVALENCE_RELEASE = tclsh tools/equivalence_release.tcl
