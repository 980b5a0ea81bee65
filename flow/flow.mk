# Flow of lcal

include tools/tools.mk

FLOW_THREADS ?= 4
FLOW_BUILD ?= build/lcal
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/lcal_func.sdc
SHIFT_SDC = constraints/lcal_shift.sdc
SETTINGS = flow/settings.tcl flow/libraries.tcl
STAMPS = $(FLOW_BUILD)/stamps
REPORTS = $(FLOW_BUILD)/reports
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
export FLOW_BUILD

.PHONY: synth floorplan place timing picture checks cts route final check_clock_tree routed_timing slack_table pictures views footprint FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place_detail.odb
timing: $(REPORTS)/timing_func.txt $(REPORTS)/timing_shift.txt
picture: $(REPORTS)/placement.png
cts: $(FLOW_BUILD)/repair_shift.odb
route: $(FLOW_BUILD)/trim_port_hold.odb
final: $(FLOW_BUILD)/final.gds
check_clock_tree: $(REPORTS)/check_clock_tree_slow.txt $(REPORTS)/check_clock_tree_fast.txt
checks: $(REPORTS)/check_floorplan_start.txt $(REPORTS)/check_floorplan_placed.txt \
	$(REPORTS)/check_slvt.txt $(REPORTS)/check_density.txt

# Stamp a stage's inputs
# The stamp holds the hash of the inputs' content and is rewritten only when
# that hash changes, so a stage runs again only when an input's content does.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run a stage and time it
# $(1) is the stage's name, $(2) its command.
define run_stage
	@mkdir -p $(REPORTS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1).log"; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(STAMPS)/synth.sha: $(RTL_FILES) tools/synthesize.tcl tools/unit_counts.tcl flow/libraries.tcl $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.sha
	$(call run_stage,synth,$(SYNTHESIZE) netlist $(FLOW_BUILD) $(FLOW_THREADS) $(FUNC_SDC) $(RTL_FILES))
	$(call run_stage,synth_units,$(SYNTHESIZE) units $(FLOW_BUILD) $(FLOW_THREADS) $(FUNC_SDC) $(RTL_FILES))
	$(UNIT_COUNTS) $(REPORTS)/synth_units_raw.txt $(REPORTS)/synth_cells_by_unit.txt

# Floorplan, pins, taps and power grid
$(STAMPS)/floorplan.sha: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

# Scan flop swap
$(STAMPS)/scan_swap.sha: $(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap,$(LAYOUT) flow/scan_swap.tcl)

# Global placement
$(STAMPS)/place_global.sha: $(FLOW_BUILD)/scan_swap.odb flow/place_global.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/place_global.odb: $(STAMPS)/place_global.sha
	$(call run_stage,place_global,$(LAYOUT) flow/place_global.tcl)

# Scan chains by location
$(STAMPS)/scan_stitch.sha: $(FLOW_BUILD)/place_global.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,$(LAYOUT) flow/scan_stitch.tcl)

# Spare-cell islands
$(STAMPS)/place_spares.sha: $(FLOW_BUILD)/scan_stitch.odb flow/place_spares.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/place_spares.odb: $(STAMPS)/place_spares.sha
	$(call run_stage,place_spares,$(LAYOUT) flow/place_spares.tcl)

# Port buffers, repair and detailed placement
$(STAMPS)/place_detail.sha: $(FLOW_BUILD)/place_spares.odb flow/place_detail.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/place_detail.odb: $(STAMPS)/place_detail.sha
	$(call run_stage,place_detail,$(LAYOUT) flow/place_detail.tcl)

# Clock trees, macro clocks, setup and hold repair in func
$(STAMPS)/clock_tree.sha: $(FLOW_BUILD)/place_detail.odb flow/clock_tree.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/clock_tree.odb: $(STAMPS)/clock_tree.sha
	$(call run_stage,clock_tree,$(LAYOUT) flow/clock_tree.tcl)

# Hold repair in shift
$(STAMPS)/repair_shift.sha: $(FLOW_BUILD)/clock_tree.odb flow/repair_shift.tcl $(SETTINGS) $(SHIFT_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/repair_shift.odb: $(STAMPS)/repair_shift.sha
	$(call run_stage,repair_shift,$(LAYOUT) flow/repair_shift.tcl)

# Global route and its repair
$(STAMPS)/route_global.sha: $(FLOW_BUILD)/repair_shift.odb flow/route_global.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/route_global.odb: $(STAMPS)/route_global.sha
	$(call run_stage,route_global,$(LAYOUT) flow/route_global.tcl)

# Detailed route
$(STAMPS)/route_detail.sha: $(FLOW_BUILD)/route_global.odb flow/route_detail.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/route_detail.odb: $(STAMPS)/route_detail.sha
	$(call run_stage,route_detail,$(LAYOUT) flow/route_detail.tcl)

# Hold repair at the fast corner alone
$(STAMPS)/repair_hold.sha: $(FLOW_BUILD)/route_detail.odb flow/repair_hold.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/repair_hold.odb: $(STAMPS)/repair_hold.sha
	$(call run_stage,repair_hold,$(LAYOUT) flow/repair_hold.tcl)

# Hold padding taken off the slicer inputs where setup is short
$(STAMPS)/trim_port_hold.sha: $(FLOW_BUILD)/repair_hold.odb flow/trim_port_hold.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/trim_port_hold.odb: $(STAMPS)/trim_port_hold.sha
	$(call run_stage,trim_port_hold,$(LAYOUT) flow/trim_port_hold.tcl)

# Fill, final database, DEF and GDS
$(STAMPS)/finish.sha: $(FLOW_BUILD)/trim_port_hold.odb flow/finish.tcl flow/stream_gds.py $(SETTINGS) FORCE
	$(stamp_inputs)
$(FLOW_BUILD)/final.gds: $(STAMPS)/finish.sha
	$(call run_stage,finish,$(LAYOUT) flow/finish.tcl)

# Clock tree targets at each corner
# CHECK_SPEF may name sign-off's parasitics of the corner.
$(REPORTS)/check_clock_tree_%.txt: $(FLOW_BUILD)/final.gds checks/clock_tree.tcl $(SETTINGS) $(FUNC_SDC)
	$(call run_stage,check_clock_tree_$*,CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_CORNER=$* $(LAYOUT) checks/clock_tree.tcl)
	@cp $(FLOW_BUILD)/check_clock_tree_$*.log $@

# Routed timing at each corner and mode
# One corner is loaded per session, since a divided clock's latency mixes
# corners in a session that holds both.
ROUTED_TIMING = $(foreach corner,slow fast,$(foreach mode,func shift,$(REPORTS)/timing_final_$(corner)_$(mode).txt))
$(REPORTS)/timing_final_%.txt: $(FLOW_BUILD)/final.gds flow/report_timing.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	$(call run_stage,timing_final_$*,FLOW_STAGE=final FLOW_CORNER=$(word 1,$(subst _, ,$*)) FLOW_MODE=$(word 2,$(subst _, ,$*)) $(LAYOUT) flow/report_timing.tcl)
routed_timing: $(ROUTED_TIMING)

# Hold the detailed router to no violation
$(REPORTS)/check_router_drc.txt: $(FLOW_BUILD)/final.gds checks/router_drc.tcl
	$(call run_stage,check_router_drc,tclsh checks/router_drc.tcl $(REPORTS) $(REPORTS)/route_drc.rpt \
	    $(REPORTS)/repair_hold_drc.rpt $(REPORTS)/trim_port_hold_drc.rpt)
	@cp $(FLOW_BUILD)/check_router_drc.log $@

# Spare-cell islands of the final layout
$(REPORTS)/check_spare_cells.txt: $(FLOW_BUILD)/final.gds checks/spare_cells.tcl $(SETTINGS)
	$(call run_stage,check_spare_cells,CHECK_DB=$(FLOW_BUILD)/final.odb $(LAYOUT) checks/spare_cells.tcl)
	@cp $(FLOW_BUILD)/check_spare_cells.log $@

# Die, rows and pins of the final layout against release 1.0's
FOOTPRINT = tests/cases/release_1_0_footprint.def
$(REPORTS)/check_footprint.txt: $(FLOW_BUILD)/final.gds checks/footprint.py $(FOOTPRINT)
	$(call run_stage,check_footprint,python3 checks/footprint.py $(FOOTPRINT) $(FLOW_BUILD)/final.def)
	@cp $(FLOW_BUILD)/check_footprint.log $@

# One version of each library at every corner
$(REPORTS)/check_library_lists.txt: checks/library_lists.tcl flow/libraries.tcl
	$(call run_stage,check_library_lists,tclsh checks/library_lists.tcl flow/libraries.tcl)
	@cp $(FLOW_BUILD)/check_library_lists.log $@

# Write release 1.0's footprint
# RELEASE_DEF names the routed DEF of a build of tag v1.0.
RELEASE_DEF ?=
footprint:
	test -n "$(RELEASE_DEF)" || { echo "footprint: name release 1.0's routed DEF in RELEASE_DEF"; exit 1; }
	python3 flow/write_footprint.py $(RELEASE_DEF) "release 1.0" $(FOOTPRINT)

# Hold the routed timing to zero slack
$(REPORTS)/check_routed_slack.txt: $(ROUTED_TIMING) checks/slack_positive.tcl
	$(call run_stage,check_routed_slack,tclsh checks/slack_positive.tcl $(ROUTED_TIMING))
	@cp $(FLOW_BUILD)/check_routed_slack.log $@

# Slack between the clock pairs for the documents
# PAIRS_SPEF_DIR may name sign-off's parasitics folder, which holds one SPEF
# a corner; without it the flow extracts its own. Each corner is timed in a
# session of its own.
PAIRS_SPEF_DIR ?=
PAIRS_CORNERS = slow typical fast
PAIRS_SPEF_slow = SS.spef
PAIRS_SPEF_typical = TT.spef
PAIRS_SPEF_fast = FF.spef
PAIRS_REPORTS = $(foreach corner,$(PAIRS_CORNERS),$(REPORTS)/clock_pairs_$(corner).tsv)
$(REPORTS)/clock_pairs_%.tsv: $(FLOW_BUILD)/final.gds flow/report_clock_pairs.tcl $(SETTINGS) $(FUNC_SDC)
	$(call run_stage,clock_pairs_$*,FLOW_CORNER=$* PAIRS_DB=$(FLOW_BUILD)/final.odb $(if $(PAIRS_SPEF_DIR),PAIRS_SPEF=$(PAIRS_SPEF_DIR)/$(PAIRS_SPEF_$*)) $(LAYOUT) flow/report_clock_pairs.tcl)

# Slack table and exception table
# The exceptions are those that the timer holds after reading each mode's
# constraints on the final layout; each is matched to its command and written
# reason in the constraints or in a file that they source. Both modes are
# read again on every call, since make can't see a change to a sourced file.
slack_table: $(PAIRS_REPORTS) flow/write_slack_table.tcl flow/report_clock_pairs.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call run_stage,held_constraints_func,PAIRS_HELD_MODE=func PAIRS_DB=$(FLOW_BUILD)/final.odb $(LAYOUT) flow/report_clock_pairs.tcl)
	$(call run_stage,held_constraints_shift,PAIRS_HELD_MODE=shift PAIRS_DB=$(FLOW_BUILD)/final.odb $(LAYOUT) flow/report_clock_pairs.tcl)
	tclsh flow/write_slack_table.tcl $(PAIRS_REPORTS) $(FUNC_SDC) $(REPORTS)/held_constraints_func.sdc \
		$(SHIFT_SDC) $(REPORTS)/held_constraints_shift.sdc doc/slack_table.rst

# Hand-off views of the final layout
# Every timing model comes from a session that loads one corner alone and
# one mode. The one SPEF serves every corner, since the kit's extraction
# rules hold one model.
VIEWS = $(FLOW_BUILD)/handoff
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_LAYOUT = $(VIEWS)/lcal.gds $(VIEWS)/lcal.def $(VIEWS)/lcal.odb
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS)/lcal_$(mode).sdc $(VIEWS)/lcal_$(mode)_model.sdc)
VIEW_SPEF = $(VIEWS)/lcal.spef
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/lcal_$(corner)_$(mode).lib))
VIEW_FILES = $(VIEW_LAYOUT) $(VIEWS)/lcal.lef $(VIEWS)/lcal.v $(VIEW_SDC) $(VIEW_SPEF) $(VIEW_LIBERTY)

# Keep the views' stamps, which make would delete as intermediate files
.PRECIOUS: $(STAMPS)/views_sdc_%.sha $(STAMPS)/views_model_%_func.sha $(STAMPS)/views_model_%_shift.sha

# The finish stage writes the database and the DEF with the GDS
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.gds ;

# Copy the layout, its DEF and the routed database
$(STAMPS)/views_layout.sha: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.odb FORCE
	$(stamp_inputs)
$(VIEW_LAYOUT) &: $(STAMPS)/views_layout.sha
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/lcal.gds
	cp $(FLOW_BUILD)/final.def $(VIEWS)/lcal.def
	cp $(FLOW_BUILD)/final.odb $(VIEWS)/lcal.odb

# Copy each mode's constraints as sign-off reads them
$(STAMPS)/views_sdc_%.sha: constraints/lcal_%.sdc FORCE
	$(stamp_inputs)
$(VIEWS)/lcal_func.sdc $(VIEWS)/lcal_shift.sdc: $(VIEWS)/lcal_%.sdc: $(STAMPS)/views_sdc_%.sha
	@mkdir -p $(VIEWS)
	cp constraints/lcal_$*.sdc $@

# Leave the port driving cells out of the models' constraints
# A driving cell would be counted into every arc of a model, and the level
# above drives the pins with its own cells.
$(VIEWS)/lcal_func_model.sdc $(VIEWS)/lcal_shift_model.sdc: $(VIEWS)/lcal_%_model.sdc: $(STAMPS)/views_sdc_%.sha
	@mkdir -p $(VIEWS)
	echo "# Model constraints of lcal, written by make views from constraints/lcal_$*.sdc without set_driving_cell" > $@
	grep -v '^[[:space:]]*set_driving_cell' constraints/lcal_$*.sdc >> $@

# Take the parasitics from sign-off's extraction of this layout
# The layout tool's own extraction gave 7.85% more capacitance than
# sign-off's on the release 2.0 layout, so its models missed sign-off's port
# slacks by up to 12 ps (run V2). The hand-off SPEF is therefore the one that
# signs the block, from a sign-off run of the parasitics check in a folder of
# its own. The kit's extraction rules hold one model, so the corners' files
# must be equal, and one of them serves every corner.
VIEW_EXTRACTION = $(FLOW_BUILD)/extraction
$(STAMPS)/views_spef.sha: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(SIGNOFF_CONFIG) FORCE
	$(stamp_inputs)
$(VIEW_SPEF): $(STAMPS)/views_spef.sha
	$(call run_stage,views_spef,signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --only parasitics -j 4 --out $(VIEW_EXTRACTION))
	@for corner in TT FF; do \
	    cmp -s $(VIEW_EXTRACTION)/parasitics/SS.spef $(VIEW_EXTRACTION)/parasitics/$$corner.spef || \
	        { echo "views: sign-off's SPEF of $$corner differs from that of SS, so one SPEF cannot serve every corner"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)
	cp $(VIEW_EXTRACTION)/parasitics/SS.spef $@
	rm -f $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lcal_$(corner).spef)

# Write the functional model at each corner
$(STAMPS)/views_model_%_func.sha: $(FLOW_BUILD)/final.odb $(VIEW_SPEF) $(VIEWS)/lcal_func_model.sdc flow/write_views.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(VIEWS)/lcal_%_func.lib: $(STAMPS)/views_model_%_func.sha
	$(call run_stage,views_model_$*_func,VIEW_KIND=model FLOW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS)/lcal_func_model.sdc VIEW_FILE=$@ $(LAYOUT) flow/write_views.tcl)

# Write the shift model at each corner
$(STAMPS)/views_model_%_shift.sha: $(FLOW_BUILD)/final.odb $(VIEW_SPEF) $(VIEWS)/lcal_shift_model.sdc flow/write_views.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(VIEWS)/lcal_%_shift.lib: $(STAMPS)/views_model_%_shift.sha
	$(call run_stage,views_model_$*_shift,VIEW_KIND=model FLOW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS)/lcal_shift_model.sdc VIEW_FILE=$@ $(LAYOUT) flow/write_views.tcl)

# Write the abstract and the routed netlist
$(STAMPS)/views_abstract.sha: $(FLOW_BUILD)/final.odb flow/write_views.tcl $(SETTINGS) FORCE
	$(stamp_inputs)
$(VIEWS)/lcal.lef $(VIEWS)/lcal.v &: $(STAMPS)/views_abstract.sha
	$(call run_stage,views_abstract,VIEW_KIND=abstract VIEW_LEF=$(VIEWS)/lcal.lef VIEW_NETLIST=$(VIEWS)/lcal.v $(LAYOUT) flow/write_views.tcl)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Placed timing in both modes
$(STAMPS)/timing.sha: $(FLOW_BUILD)/place_detail.odb flow/report_timing.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp_inputs)
$(REPORTS)/timing_%.txt: $(STAMPS)/timing.sha
	$(call run_stage,timing_$*,FLOW_MODE=$* $(LAYOUT) flow/report_timing.tcl)

# Placement picture
$(STAMPS)/picture.sha: $(FLOW_BUILD)/place_detail.odb flow/picture.tcl FORCE
	$(stamp_inputs)
$(REPORTS)/placement.png: $(STAMPS)/picture.sha
	$(call run_stage,picture,$(PICTURE) flow/picture.tcl)

# Routed and clock tree pictures
$(REPORTS)/routed.png $(REPORTS)/layout.png $(REPORTS)/clock.png $(REPORTS)/spares.png: $(REPORTS)/%.png: $(FLOW_BUILD)/final.gds flow/picture.tcl
	$(call run_stage,picture_$*,PICTURE_KIND=$* $(PICTURE) flow/picture.tcl)
pictures: $(REPORTS)/placement.png $(REPORTS)/routed.png $(REPORTS)/layout.png $(REPORTS)/clock.png $(REPORTS)/spares.png

# Floorplan targets at the start of placement and after it
# The floorplan sizes cells and macros to 63%; taps add about a point, and
# port buffers, repair and resizing up to four more by the end of placement.
$(REPORTS)/check_floorplan_start.txt: $(FLOW_BUILD)/scan_swap.odb checks/floorplan.tcl $(SETTINGS)
	$(call run_stage,check_floorplan_start,CHECK_DB=$< CHECK_UTIL_MIN=62.5 CHECK_UTIL_MAX=64.5 CHECK_CHAINS=0 $(LAYOUT) checks/floorplan.tcl)
	@cp $(FLOW_BUILD)/check_floorplan_start.log $@
$(REPORTS)/check_floorplan_placed.txt: $(FLOW_BUILD)/place_detail.odb checks/floorplan.tcl $(SETTINGS)
	$(call run_stage,check_floorplan_placed,CHECK_DB=$< CHECK_UTIL_MIN=62.5 CHECK_UTIL_MAX=68 CHECK_CHAINS=1 $(LAYOUT) checks/floorplan.tcl)
	@cp $(FLOW_BUILD)/check_floorplan_placed.log $@

# SLVT share and local density of the placed design
$(REPORTS)/check_slvt.txt: $(FLOW_BUILD)/final.gds checks/slvt_share.tcl $(SETTINGS)
	$(call run_stage,check_slvt,CHECK_DB=$(FLOW_BUILD)/final.odb $(LAYOUT) checks/slvt_share.tcl)
	@cp $(FLOW_BUILD)/check_slvt.log $@
$(REPORTS)/check_density.txt: $(FLOW_BUILD)/place_detail.odb checks/density_map.tcl $(SETTINGS)
	$(call run_stage,check_density,CHECK_DB=$< $(LAYOUT) checks/density_map.tcl)
	@cp $(FLOW_BUILD)/check_density.log $@

FORCE:
