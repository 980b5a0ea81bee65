# Release 1.1 ECO of lcal: DELAY resets to 20

ECO_BUILD ?= build/eco1
RELEASE_BUILD ?= $(FLOW_BUILD)
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_BUILD)/tests/netlist
ECO_RELEASE_NETLIST = $(ECO_BUILD)/tests/release_netlist
ECO_CHANGED_REGISTERS = u_ctrl/delay_pending[2] u_ctrl/delay_value[2]

# Run the flow's own rules on the ECO's folder
# The ECO stage, not the flow, writes the ECO's layout, and eco-synth its
# netlist, so make must not remake either there.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) \
    RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/synth.v

.PHONY: eco eco-synth eco-checks eco-slack eco-clock-tree eco-clock-tree-slow eco-clock-tree-fast eco-slvt eco-router-drc
.PHONY: eco-equivalence eco-equivalence-release eco-four-state eco-scan-flush eco-divider-phase eco-views eco-views-alike eco-paths

# These rules belong to the top-level make only; the recursive one works
# in the ECO's folder with the flow's rules.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# Build the ECO: patched sources, their synthesis and the ECO's layout
eco: eco-source $(ECO_BUILD)/design.json eco-synth $(ECO_BUILD)/final.gds
	@echo "eco: $(ECO_BUILD)/final.gds from $(RELEASE_BUILD)/final.odb"

# Resynthesise the release 1.1 RTL
# Sign-off's equivalence check compares the ECO's layout with this netlist,
# and its stages guide the project's own proof.
eco-synth: eco-source
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# Change the routed release database
# The release database is rebuilt first when it is missing. The ECO's
# check reports go with its old database.
$(ECO_STAMPS)/eco_delay_reset.sha: $(RELEASE_BUILD)/final.gds flow/eco_delay_reset.tcl flow/stream_gds.py $(SETTINGS) FORCE
	$(stamp_inputs)
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/eco_delay_reset.sha
	@rm -rf $(ECO_REPORTS) $(ECO_BUILD)/tests
	@mkdir -p $(ECO_BUILD)
	@echo "eco: eco_delay_reset started"
	@start=$$(date +%s); \
	ECO_BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_delay_reset.tcl \
	    > $(ECO_BUILD)/eco_delay_reset.log 2>&1 || { echo "eco: eco_delay_reset failed, see $(ECO_BUILD)/eco_delay_reset.log"; exit 1; }; \
	echo "eco: eco_delay_reset took $$(( $$(date +%s) - start )) s"
	@grep '^eco_delay_reset:' $(ECO_BUILD)/eco_delay_reset.log
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.gds ;

# Check the ECO's layout
eco-checks: eco-router-drc eco-slack eco-clock-tree eco-slvt eco-equivalence eco-equivalence-release \
    eco-four-state eco-scan-flush eco-divider-phase

# Hold the router to no violation
# The ECO's database keeps every wire of release 1.0, so the release's
# router reports count with the ECO's own.
$(ECO_REPORTS)/check_router_drc.txt: $(ECO_BUILD)/final.gds checks/router_drc.tcl
	@mkdir -p $(ECO_REPORTS)
	tclsh checks/router_drc.tcl $(RELEASE_BUILD)/reports/route_drc.rpt $(RELEASE_BUILD)/reports/trim_port_hold_drc.rpt \
	    $(ECO_REPORTS)/eco_route_drc.rpt > $(ECO_BUILD)/check_router_drc.log 2>&1; \
	    status=$$?; cat $(ECO_BUILD)/check_router_drc.log; test $$status -eq 0
	@cp $(ECO_BUILD)/check_router_drc.log $@
eco-router-drc: $(ECO_REPORTS)/check_router_drc.txt

# Time the ECO's layout in both modes at SS and FF over its own extraction
eco-slack: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) $(ECO_REPORTS)/check_routed_slack.txt

# Clock tree targets at SS and FF
eco-clock-tree: eco-clock-tree-slow eco-clock-tree-fast
eco-clock-tree-slow eco-clock-tree-fast: eco-clock-tree-%: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) $(ECO_REPORTS)/check_clock_tree_$*.txt

# SLVT share with the ECO's cells
eco-slvt: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) $(ECO_REPORTS)/check_slvt.txt

# Pair the ECO's registers with the resynthesised ones
# Synthesis names a register after its RTL name and its cell kind, and the
# two changed registers now reset to 1, so their kind in the name differs.
# The proof's copy of the ECO's netlist takes the new names.
$(ECO_NETLIST)/placed_func_paired.v: $(ECO_NETLIST)/placed_func.v $(ECO_BUILD)/synth.v tests/pair_register_names.tcl
	tclsh tests/pair_register_names.tcl $(ECO_BUILD)/synth.v $(ECO_NETLIST)/placed_func.v $@ $(ECO_CHANGED_REGISTERS)
$(ECO_NETLIST)/placed_func.v: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb $@

# Prove the ECO's netlist equal to the release 1.1 RTL
eco-equivalence: $(ECO_NETLIST)/placed_func_paired.v tools/equivalence.sh
	@$(EQUIVALENCE) $(ECO_BUILD)/tests/equivalence $< $(ECO_BUILD)/stages $(ECO_RTL_FILES)

# Prove that the ECO changed only the two reset values
# The proof against the release 1.0 netlist must fail at exactly the two
# registers' next state, and the check passes only then.
$(ECO_RELEASE_NETLIST)/placed_func.v: $(RELEASE_BUILD)/final.gds tests/write_netlist.tcl
	@mkdir -p $(ECO_RELEASE_NETLIST)
	TEST_DATABASE=$(RELEASE_BUILD)/final.odb NETLIST_DIR=$(ECO_RELEASE_NETLIST) $(LAYOUT) tests/write_netlist.tcl \
	    > $(ECO_RELEASE_NETLIST)/write_netlist.log 2>&1 || { tail -n 20 $(ECO_RELEASE_NETLIST)/write_netlist.log; exit 1; }
eco-equivalence-release: $(ECO_RELEASE_NETLIST)/placed_func.v $(ECO_NETLIST)/placed_func.v tools/equivalence_release.tcl
	@$(EQUIVALENCE_RELEASE) $(ECO_BUILD)/tests/equivalence_release $(ECO_RELEASE_NETLIST)/placed_func.v \
	    $(ECO_NETLIST)/placed_func.v $(ECO_CHANGED_REGISTERS)

# Four-state reset on the release 1.1 RTL and its synthesis
eco-four-state: eco-synth
	@$(ECO_MAKE) four-state

# Scan flush and divider phase on the ECO's netlist
eco-scan-flush: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb scan-flush
eco-divider-phase: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb divider-phase

# Hand-off views of the ECO's layout, in a folder of their own
# The abstract and the constraints must equal release 1.0's, and the
# Liberty models differ only in their figures.
eco-views: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) views
eco-views-alike: eco-views $(VIEW_FILES)
	tclsh checks/views_alike.tcl $(VIEWS) $(ECO_BUILD)/handoff
views: eco-views-alike

# Timing into the changed registers, release 1.0 and ECO, at SS and FF
ECO_PATH_REPORTS = $(foreach build,release eco,$(foreach corner,slow fast,$(ECO_REPORTS)/eco_paths_$(build)_$(corner).txt))
$(ECO_REPORTS)/eco_paths_release_%.txt: $(RELEASE_BUILD)/final.gds flow/report_eco_paths.tcl
	@mkdir -p $(ECO_REPORTS)
	REPORT_DB=$(RELEASE_BUILD)/final.odb FLOW_CORNER=$* FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/report_eco_paths.tcl > $@ 2>&1
$(ECO_REPORTS)/eco_paths_eco_%.txt: $(ECO_BUILD)/final.gds flow/report_eco_paths.tcl
	@mkdir -p $(ECO_REPORTS)
	REPORT_DB=$(ECO_BUILD)/final.odb FLOW_CORNER=$* FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/report_eco_paths.tcl > $@ 2>&1
eco-paths: $(ECO_PATH_REPORTS)
	@grep -h '^report_eco_paths:' $(ECO_PATH_REPORTS)

endif
