# Netlist checks of lcal: equivalence, four-state reset, scan flush, divider phase

include tools/equivalence.mk

TESTS_BUILD = $(FLOW_BUILD)/tests
TEST_DATABASE ?= $(FLOW_BUILD)/place_detail.odb
TEST_NETLIST = $(TESTS_BUILD)/netlist
KIT_MODELS = $(TESTS_BUILD)/models/kit_cells.v
MACRO_MODELS = macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
SCAN_CHAINS = $(TESTS_BUILD)/scan/chains.txt
SYNTHESIS_STAGES ?= $(FLOW_BUILD)/stages
RESET_CYCLES ?= 48
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/synth.v

DIVIDER_PHASE_PLUSARGS ?=

.PHONY: equivalence four-state four-state-rtl four-state-netlist scan-flush
.PHONY: divider-phase divider-phase-rtl divider-phase-netlist

# Write the netlist from the flow's last database
# TEST_DATABASE is the placed database until the flow writes a later one.
$(TEST_NETLIST)/placed.v $(TEST_NETLIST)/placed_func.v &: $(TEST_DATABASE) tests/write_netlist.tcl
	$(call run_stage,write_netlist,TEST_DATABASE=$(TEST_DATABASE) NETLIST_DIR=$(TEST_NETLIST) $(LAYOUT) tests/write_netlist.tcl)

# Trace the scan chains in the database
$(SCAN_CHAINS): $(TEST_DATABASE) tests/trace_scan_chains.tcl
	$(call run_stage,trace_scan_chains,TEST_DATABASE=$(TEST_DATABASE) CHAIN_FILE=$@ $(LAYOUT) tests/trace_scan_chains.tcl)

# Copy the kit's cell models for every threshold
$(KIT_MODELS): tests/kit_models.sh
	@sh tests/kit_models.sh $@

# Prove the placed netlist equal to the RTL
# The synthesis run that wrote the netlist leaves its inner stages in
# SYNTHESIS_STAGES, which guide the proof.
equivalence: $(TEST_NETLIST)/placed_func.v tools/equivalence.sh
	@$(EQUIVALENCE) $(TESTS_BUILD)/equivalence $(TEST_NETLIST)/placed_func.v $(SYNTHESIS_STAGES) $(RTL_FILES)

# Run the reset from X on the RTL and on the synthesised netlist
four-state: four-state-rtl four-state-netlist

four-state-rtl: tests/lcal_reset_tb.sv
	@mkdir -p $(TESTS_BUILD)/four_state
	@echo "four-state: RTL, rst_n low $(RESET_CYCLES) clk_sym cycles"
	@$(SIMULATE) lcal_reset_tb $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.v tests/lcal_reset_tb.sv \
	    +reset_cycles=$(RESET_CYCLES) > $(TESTS_BUILD)/four_state/rtl.log 2>&1; \
	    status=$$?; grep '^four-state\|FOUR-STATE' $(TESTS_BUILD)/four_state/rtl.log; \
	    test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(TESTS_BUILD)/four_state/rtl.log

four-state-netlist: $(FOUR_STATE_NETLIST) $(KIT_MODELS) tests/lcal_reset_tb.sv
	@mkdir -p $(TESTS_BUILD)/four_state
	@echo "four-state: $(FOUR_STATE_NETLIST), rst_n low $(RESET_CYCLES) clk_sym cycles"
	@$(SIMULATE_NETLIST) lcal_reset_tb $(SIMULATE_DEFINE)GATE_NETLIST $(KIT_MODELS) $(MACRO_MODELS) \
	    $(FOUR_STATE_NETLIST) tests/lcal_reset_tb.sv +reset_cycles=$(RESET_CYCLES) \
	    > $(TESTS_BUILD)/four_state/netlist.log 2>&1; \
	    status=$$?; grep '^four-state\|FOUR-STATE' $(TESTS_BUILD)/four_state/netlist.log; \
	    test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(TESTS_BUILD)/four_state/netlist.log

# Shift a pattern through every chain of the placed netlist
scan-flush: $(TEST_NETLIST)/placed.v $(SCAN_CHAINS) $(KIT_MODELS) tests/lcal_scan_flush_tb.sv
	@mkdir -p $(TESTS_BUILD)/scan
	@echo "scan-flush: $(TEST_NETLIST)/placed.v, chains from $(SCAN_CHAINS)"
	@$(SIMULATE_NETLIST) lcal_scan_flush_tb $(KIT_MODELS) $(MACRO_MODELS) $(TEST_NETLIST)/placed.v \
	    tests/lcal_scan_flush_tb.sv +chains=$(SCAN_CHAINS) > $(TESTS_BUILD)/scan/flush.log 2>&1; \
	    status=$$?; grep '^scan-flush\|SCAN-FLUSH' $(TESTS_BUILD)/scan/flush.log; \
	    test $$status -eq 0 && grep -q '^SCAN-FLUSH PASS' $(TESTS_BUILD)/scan/flush.log

# Check the divided clocks' phase after reset and resyncs on the RTL and the netlist
# The netlist is the one written from TEST_DATABASE, the routed one when make
# gets TEST_DATABASE=$(FLOW_BUILD)/final.odb. DIVIDER_PHASE_PLUSARGS may
# hold +sync_to_common=N to show that the checks fail.
divider-phase: divider-phase-rtl divider-phase-netlist

divider-phase-rtl: tests/lcal_divider_phase_tb.sv
	@mkdir -p $(TESTS_BUILD)/divider_phase
	@echo "divider-phase: RTL $(DIVIDER_PHASE_PLUSARGS)"
	@$(SIMULATE) lcal_divider_phase_tb $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.v tests/lcal_divider_phase_tb.sv \
	    $(DIVIDER_PHASE_PLUSARGS) > $(TESTS_BUILD)/divider_phase/rtl.log 2>&1; \
	    status=$$?; grep '^divider-phase\|DIVIDER-PHASE' $(TESTS_BUILD)/divider_phase/rtl.log; \
	    test $$status -eq 0 && grep -q '^DIVIDER-PHASE PASS' $(TESTS_BUILD)/divider_phase/rtl.log

divider-phase-netlist: $(TEST_NETLIST)/placed.v $(KIT_MODELS) tests/lcal_divider_phase_tb.sv
	@mkdir -p $(TESTS_BUILD)/divider_phase
	@echo "divider-phase: $(TEST_NETLIST)/placed.v from $(TEST_DATABASE) $(DIVIDER_PHASE_PLUSARGS)"
	@$(SIMULATE_NETLIST) lcal_divider_phase_tb $(SIMULATE_DEFINE)GATE_NETLIST $(KIT_MODELS) $(MACRO_MODELS) \
	    $(TEST_NETLIST)/placed.v tests/lcal_divider_phase_tb.sv $(DIVIDER_PHASE_PLUSARGS) \
	    > $(TESTS_BUILD)/divider_phase/netlist.log 2>&1; \
	    status=$$?; grep '^divider-phase\|DIVIDER-PHASE' $(TESTS_BUILD)/divider_phase/netlist.log; \
	    test $$status -eq 0 && grep -q '^DIVIDER-PHASE PASS' $(TESTS_BUILD)/divider_phase/netlist.log

# Hand-off models against sign-off
include tests/liberty.mk
