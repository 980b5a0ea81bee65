# Tools of the lcal flow

# Name the tools
SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# Synthesize: netlist or unit run, then build folder, threads, SDC and RTL files
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synthesize.tcl
UNIT_COUNTS = tclsh tools/unit_counts.tcl

# Synthesize with release 2.0's operator choices: mode (choices or like),
# choices file, then the words of a netlist run of SYNTHESIZE
SYNTHESIZE_LIKE = $(SYNTHESIS_TOOL) tools/synthesize_like.tcl

# Print the lines of a like run's log that count the operators built as the choices tell
SYNTHESIS_LIKE_SUMMARY = grep -E 'FLOW-063|FLOW-040'

# Run one layout script to its end
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
