# Tools of the lcal flow

# Name the tools
SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# Synthesize: netlist or unit run, then build folder, threads, SDC and RTL files
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synthesize.tcl
UNIT_COUNTS = tclsh tools/unit_counts.tcl

# Run one layout script to its end
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
