# Release 2.1 ECO of lcal: a freeze is acknowledged before the first sync pulse

ECO_BUILD ?= build/eco2
RELEASE_BUILD ?= $(FLOW_BUILD)
ECO_CONFIG = signoff/lcal_eco2.toml
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_BUILD)/tests/netlist
ECO_RELEASE_NETLIST = $(ECO_BUILD)/tests/release_netlist
ECO_MASKS = eco/freeze_ack_masks.txt
ECO_TECHNOLOGY = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Registers whose next state the ECO changes, by RTL name; the spare flop
# that holds CONTROL bit 5 is named after the ECO has chosen it
ECO_CHANGED_REGISTERS = u_ctrl/eq_frz_ack u_ctrl/ring_rsp_data[5]

# Run the flow's own rules on the ECO's folder
# The ECO stage, not the flow, writes the ECO's layout, and eco-synth its
# netlist, so make must not remake either there.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) \
    RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(ECO_CONFIG) -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/synth.v

.PHONY: eco eco-synth eco-checks eco-slack eco-clock-tree eco-clock-tree-slow eco-clock-tree-fast eco-slvt eco-router-drc
.PHONY: eco-held-nets eco-spare-cells eco-masks eco-equivalence eco-equivalence-release eco-four-state eco-scan-flush eco-divider-phase
.PHONY: eco-views eco-views-alike eco-paths eco-picture release-views eco-liberty-test

# These rules belong to the top-level make only; the recursive one works
# in the ECO's folder with the flow's rules.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# Build the ECO: patched sources, their synthesis and the ECO's layout
eco: eco-source $(ECO_BUILD)/design.json eco-synth $(ECO_BUILD)/final.gds
	@echo "eco: $(ECO_BUILD)/final.gds from $(RELEASE_BUILD)/final.odb"

# Release 2.0's synthesis choices
# The release synthesis is run again on release 2.0's RTL, with its operator
# choices written; its netlist must equal the release netlist byte for byte,
# or the choices are not release 2.0's.
ECO_CHOICES = $(ECO_BUILD)/release_choices
ECO_SYNTH_SCRIPTS = tools/synthesize_like.tcl tools/synthesize.tcl tools/unit_counts.tcl flow/libraries.tcl $(FUNC_SDC)
$(ECO_STAMPS)/release_choices.sha: $(RELEASE_BUILD)/synth.v $(RTL_FILES) $(ECO_SYNTH_SCRIPTS) FORCE
	$(stamp_inputs)
$(ECO_CHOICES)/choices.txt: $(ECO_STAMPS)/release_choices.sha
	@rm -rf $(ECO_CHOICES)
	@mkdir -p $(ECO_CHOICES)
	$(call eco_step,release_choices,$(SYNTHESIZE_LIKE) choices $@.new netlist \
	    $(ECO_CHOICES) $(FLOW_THREADS) $(FUNC_SDC) $(RTL_FILES))
	@cmp -s $(ECO_CHOICES)/synth.v $(RELEASE_BUILD)/synth.v || \
	    { echo "eco-synth: the release synthesis did not repeat release 2.0's netlist"; exit 1; }
	@echo "eco-synth: release synthesis repeated byte for byte; choices in $@"
	@mv $@.new $@

# Resynthesise the release 2.1 RTL with release 2.0's choices
# Sign-off's equivalence check compares the ECO's layout with this netlist,
# and its stages guide the project's own proof. A plain resynthesis drew the
# LMS products anew, and sign-off's proof left 345 registers undecided (run
# E2); built on release 2.0's choices, the operators take release 2.0's
# forms. The unit count is a plain run.
$(ECO_STAMPS)/synth_like.sha: $(ECO_BUILD)/source.done $(ECO_BUILD)/source.sha $(ECO_CHOICES)/choices.txt $(ECO_SYNTH_SCRIPTS) FORCE
	$(stamp_inputs)
$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth_like.sha
	$(call eco_step,synth_like,$(SYNTHESIZE_LIKE) like $(ECO_CHOICES)/choices.txt netlist \
	    $(ECO_BUILD) $(FLOW_THREADS) $(FUNC_SDC) $(ECO_RTL_FILES))
	@$(SYNTHESIS_LIKE_SUMMARY) $(ECO_BUILD)/synth_like.log
	$(call eco_step,synth_units,$(SYNTHESIZE) units $(ECO_BUILD) $(FLOW_THREADS) $(FUNC_SDC) $(ECO_RTL_FILES))
	$(UNIT_COUNTS) $(ECO_REPORTS)/synth_units_raw.txt $(ECO_REPORTS)/synth_cells_by_unit.txt

eco-synth: eco-source $(ECO_BUILD)/synth.v

# Change the routed release database
# Four steps: the edits on release 2.0's database, the held-layer routing
# of the touched nets in a scratch session, the splice of their wiring into
# the edited DEF, and the routed database with its GDS. The release
# database is rebuilt first when it is missing.
ECO_SCRIPTS_LAYOUT = flow/eco_freeze_ack.tcl flow/eco_route_held.tcl flow/splice_routed_nets.py flow/eco_finish.tcl flow/stream_gds.py
$(ECO_STAMPS)/eco_freeze_ack.sha: $(RELEASE_BUILD)/final.gds $(ECO_SCRIPTS_LAYOUT) $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/eco_freeze_ack.sha
	@rm -rf $(ECO_REPORTS) $(ECO_BUILD)/tests $(ECO_BUILD)/route
	@mkdir -p $(ECO_BUILD)
	$(call eco_step,eco_freeze_ack,ECO_BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_freeze_ack.tcl)
	$(call eco_step,eco_route_held,ECO_BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_route_held.tcl)
	$(call eco_step,splice_routed_nets,python3 flow/splice_routed_nets.py $(ECO_BUILD)/eco_edit.def \
	    $(ECO_BUILD)/route/touched_routed.def $(ECO_REPORTS)/eco_touched_nets.txt $(ECO_BUILD)/routed.def)
	$(call eco_step,eco_finish,ECO_BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_finish.tcl)
	@grep -E '^eco_freeze_ack: (island|spare cells used|nets to route)' $(ECO_BUILD)/eco_freeze_ack.log
	@grep -E '^eco_finish: ' $(ECO_BUILD)/eco_finish.log
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_REPORTS)/eco_spares.txt $(ECO_REPORTS)/eco_registers.txt $(ECO_REPORTS)/eco_touched_nets.txt: $(ECO_BUILD)/final.gds ;

# Run one ECO step and time it
define eco_step
	@echo "eco: $(1) started"
	@start=$$(date +%s); $(2) > $(ECO_BUILD)/$(1).log 2>&1 || { echo "eco: $(1) failed, see $(ECO_BUILD)/$(1).log"; exit 1; }; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Check the ECO's layout
eco-checks: eco-router-drc eco-held-nets eco-slack eco-clock-tree eco-slvt eco-spare-cells eco-masks eco-equivalence \
    eco-equivalence-release eco-four-state eco-scan-flush eco-divider-phase

# Hold every untouched net to release 2.0's wiring
$(ECO_REPORTS)/check_held_nets.txt: $(ECO_BUILD)/final.gds $(RELEASE_BUILD)/final.def checks/other_nets_kept.py
	@python3 checks/other_nets_kept.py $(RELEASE_BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_REPORTS)/eco_touched_nets.txt \
	    > $(ECO_BUILD)/check_held_nets.log 2>&1; status=$$?; cat $(ECO_BUILD)/check_held_nets.log; test $$status -eq 0
	@cp $(ECO_BUILD)/check_held_nets.log $@
eco-held-nets: $(ECO_REPORTS)/check_held_nets.txt

# Hold the router to no violation
# The ECO's database keeps every other wire of release 2.0, so the release's
# router reports count with the ECO's own.
$(ECO_REPORTS)/check_router_drc.txt: $(ECO_BUILD)/final.gds checks/router_drc.tcl
	@mkdir -p $(ECO_REPORTS)
	tclsh checks/router_drc.tcl $(ECO_REPORTS) $(RELEASE_BUILD)/reports/route_drc.rpt $(RELEASE_BUILD)/reports/repair_hold_drc.rpt \
	    $(RELEASE_BUILD)/reports/trim_port_hold_drc.rpt $(ECO_REPORTS)/eco_route_drc.rpt > $(ECO_BUILD)/check_router_drc.log 2>&1; \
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

# Spare cells: the used ones drive their loads, every other one is free
$(ECO_REPORTS)/check_spare_cells.txt: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/eco_spares.txt checks/spare_cells.tcl $(SETTINGS)
	@CHECK_DB=$(ECO_BUILD)/final.odb CHECK_USED_SPARES=$(ECO_REPORTS)/eco_spares.txt FLOW_BUILD=$(ECO_BUILD) \
	    $(LAYOUT) checks/spare_cells.tcl > $(ECO_BUILD)/check_spare_cells.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|spare cell check)' $(ECO_BUILD)/check_spare_cells.log; test $$status -eq 0
	@cp $(ECO_BUILD)/check_spare_cells.log $@
eco-spare-cells: $(ECO_REPORTS)/check_spare_cells.txt

# List the metal and via masks that differ from release 2.0's GDS
# The committed list must equal the one just written.
$(ECO_REPORTS)/masks.txt: $(ECO_BUILD)/final.gds $(RELEASE_BUILD)/final.gds flow/list_changed_masks.py
	@mkdir -p $(ECO_REPORTS)
	klayout -zz -r flow/list_changed_masks.py -rd before=$(RELEASE_BUILD)/final.gds -rd after=$(ECO_BUILD)/final.gds \
	    -rd top=lcal -rd tech=$(ECO_TECHNOLOGY) -rd output=$@.new > $(ECO_BUILD)/list_changed_masks.log 2>&1 \
	    || { tail -n 5 $(ECO_BUILD)/list_changed_masks.log; exit 1; }
	@sed -e 's|^# Metal and via masks of .*|# Metal and via masks of release 2.1 against release 2.0|' $@.new > $@
	@rm $@.new
eco-masks: $(ECO_REPORTS)/masks.txt
	@grep '^# changed' $<
	@cmp $< $(ECO_MASKS) || { echo "eco-masks: FAIL, $(ECO_MASKS) differs from $<"; exit 1; }
	@echo "eco-masks: $(ECO_MASKS) equals the list written from the ECO's GDS"

# Pair the spare flop with the resynthesised register
# The ECO's netlist names CONTROL bit 5 after its spare flop; the proof's
# copy takes the resynthesised name.
$(ECO_NETLIST)/placed_func_paired.v: $(ECO_NETLIST)/placed_func.v $(ECO_BUILD)/synth.v $(ECO_REPORTS)/eco_registers.txt tests/pair_register_names.tcl
	tclsh tests/pair_register_names.tcl $(ECO_BUILD)/synth.v $(ECO_NETLIST)/placed_func.v $@ $(ECO_REPORTS)/eco_registers.txt
$(ECO_NETLIST)/placed_func.v $(ECO_NETLIST)/placed.v: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb $@

# Prove the ECO's netlist equal to the release 2.1 RTL
eco-equivalence: $(ECO_NETLIST)/placed_func_paired.v tools/equivalence.sh
	@$(EQUIVALENCE) $(ECO_BUILD)/tests/equivalence $< $(ECO_BUILD)/stages $(ECO_RTL_FILES)

# Prove that the ECO changed only the registers it names
# The proof against the release 2.0 netlist must fail at exactly the changed
# registers' next state and at the spare flop's, and the check passes only then.
$(ECO_RELEASE_NETLIST)/placed_func.v: $(RELEASE_BUILD)/final.gds tests/write_netlist.tcl
	@mkdir -p $(ECO_RELEASE_NETLIST)
	TEST_DATABASE=$(RELEASE_BUILD)/final.odb NETLIST_DIR=$(ECO_RELEASE_NETLIST) $(LAYOUT) tests/write_netlist.tcl \
	    > $(ECO_RELEASE_NETLIST)/write_netlist.log 2>&1 || { tail -n 20 $(ECO_RELEASE_NETLIST)/write_netlist.log; exit 1; }
eco-equivalence-release: $(ECO_RELEASE_NETLIST)/placed_func.v $(ECO_NETLIST)/placed_func.v $(ECO_REPORTS)/eco_registers.txt tools/equivalence_release.tcl
	@$(EQUIVALENCE_RELEASE) $(ECO_BUILD)/tests/equivalence_release $(ECO_RELEASE_NETLIST)/placed_func.v \
	    $(ECO_NETLIST)/placed_func.v $(ECO_CHANGED_REGISTERS) $$(cut -d ' ' -f 1 $(ECO_REPORTS)/eco_registers.txt)

# Four-state reset on the release 2.1 RTL and on the ECO's netlist
# The recursive make gets the ECO's database too: with the flow's default
# (the placed database) it placed the resynthesised netlist in the ECO's
# folder and wrote the test netlist from it (run REL2.1).
eco-four-state: $(ECO_NETLIST)/placed.v eco-synth
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb four-state FOUR_STATE_NETLIST=$(ECO_NETLIST)/placed.v

# Scan flush and divider phase on the ECO's netlist
eco-scan-flush: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb scan-flush
eco-divider-phase: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) TEST_DATABASE=$(ECO_BUILD)/final.odb divider-phase

# Hand-off views of the ECO's layout, in a folder of their own
# The abstract and the constraints must equal release 2.0's, and the
# Liberty models differ only in their figures.
eco-views: $(ECO_BUILD)/final.gds
	@$(ECO_MAKE) views
	@cp $(ECO_MASKS) $(ECO_BUILD)/handoff/lcal_masks.txt
eco-views-alike: eco-views eco-masks $(VIEW_FILES)
	tclsh checks/views_alike.tcl $(VIEWS) $(ECO_BUILD)/handoff
views: eco-views-alike

# Release 2.0's views alone
release-views: $(VIEW_FILES)

# Time the ECO's Liberty models against its sign-off run
eco-liberty-test: eco-views
	@$(ECO_MAKE) liberty-test LIBERTY_TEST_SIGNOFF=$(LIBERTY_TEST_SIGNOFF)

# Timing into the changed registers, release 2.0 and ECO, at SS and FF
ECO_PATH_REPORTS = $(foreach build,release eco,$(foreach corner,slow fast,$(ECO_REPORTS)/eco_paths_$(build)_$(corner).txt))
$(ECO_REPORTS)/eco_paths_release_%.txt: $(RELEASE_BUILD)/final.gds $(ECO_REPORTS)/eco_registers.txt flow/report_eco_paths.tcl
	@mkdir -p $(ECO_REPORTS)
	REPORT_DB=$(RELEASE_BUILD)/final.odb ECO_REGISTERS=$(ECO_REPORTS)/eco_registers.txt FLOW_CORNER=$* FLOW_BUILD=$(ECO_BUILD) \
	    $(LAYOUT) flow/report_eco_paths.tcl > $@ 2>&1
$(ECO_REPORTS)/eco_paths_eco_%.txt: $(ECO_BUILD)/final.gds flow/report_eco_paths.tcl
	@mkdir -p $(ECO_REPORTS)
	REPORT_DB=$(ECO_BUILD)/final.odb ECO_REGISTERS=$(ECO_REPORTS)/eco_registers.txt FLOW_CORNER=$* FLOW_BUILD=$(ECO_BUILD) \
	    $(LAYOUT) flow/report_eco_paths.tcl > $@ 2>&1
eco-paths: $(ECO_PATH_REPORTS)
	@grep -h '^report_eco_paths:' $(ECO_PATH_REPORTS)

# Picture of the used spare cells and their wires
$(ECO_REPORTS)/eco_cells.png: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/eco_spares.txt flow/picture_eco.tcl
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_CELLS=$(ECO_REPORTS)/eco_spares.txt PICTURE_FILE=$@ FLOW_BUILD=$(ECO_BUILD) \
	    $(PICTURE) flow/picture_eco.tcl > $(ECO_BUILD)/picture_eco.log 2>&1
eco-picture: $(ECO_REPORTS)/eco_cells.png

endif
