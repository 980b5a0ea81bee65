# Liberty test of lcal: the hand-off models against sign-off's port slacks

LIBERTY_TEST_DIR = $(TESTS_BUILD)/liberty
LIBERTY_TEST_SIGNOFF ?= $(SIGNOFF_OUT)/lcal
LIBERTY_TEST_VIEWS ?= $(VIEWS)
LIBERTY_TEST_SCRIPTS = tests/port_groups.tcl tests/time_block_ports.tcl tests/time_liberty_view.tcl tests/compare_port_slacks.tcl

.PHONY: liberty-test

# Time the block's ports, then the models in a wrapper, then compare
# The block's timing at each corner takes sign-off's reference registers
# (its sta.tsv of SS and FF) and writes the wrapper's netlist and budgets.
# LIBERTY_TEST_VIEWS may name another folder of lcal_<corner>_func.lib
# models, to see the test fail on a bad one.
liberty-test: $(LIBERTY_TEST_VIEWS)/lcal_slow_func.lib $(LIBERTY_TEST_VIEWS)/lcal_fast_func.lib \
		$(VIEW_SPEF) $(VIEWS)/lcal.lef $(VIEWS)/lcal.odb $(VIEWS)/lcal.def $(LIBERTY_TEST_SCRIPTS) $(SETTINGS) $(FUNC_SDC)
	@mkdir -p $(LIBERTY_TEST_DIR)
	@echo "liberty-test: models in $(LIBERTY_TEST_VIEWS), sign-off run $(LIBERTY_TEST_SIGNOFF)"
	$(call run_stage,liberty_block_slow,LIBERTY_TEST_CORNER=slow LIBERTY_TEST_DIR=$(LIBERTY_TEST_DIR) LIBERTY_TEST_DB=$(VIEWS)/lcal.odb LIBERTY_TEST_SPEF=$(VIEW_SPEF) LIBERTY_TEST_REFERENCES=$(LIBERTY_TEST_SIGNOFF)/timing/func/SS/sta.tsv $(LAYOUT) tests/time_block_ports.tcl)
	$(call run_stage,liberty_block_fast,LIBERTY_TEST_CORNER=fast LIBERTY_TEST_DIR=$(LIBERTY_TEST_DIR) LIBERTY_TEST_DB=$(VIEWS)/lcal.odb LIBERTY_TEST_SPEF=$(VIEW_SPEF) LIBERTY_TEST_REFERENCES=$(LIBERTY_TEST_SIGNOFF)/timing/func/FF/sta.tsv $(LAYOUT) tests/time_block_ports.tcl)
	$(call run_stage,liberty_view_slow,LIBERTY_TEST_CORNER=slow LIBERTY_TEST_DIR=$(LIBERTY_TEST_DIR) LIBERTY_TEST_LIB=$(LIBERTY_TEST_VIEWS)/lcal_slow_func.lib LIBERTY_TEST_LEF=$(VIEWS)/lcal.lef $(LAYOUT) tests/time_liberty_view.tcl)
	$(call run_stage,liberty_view_fast,LIBERTY_TEST_CORNER=fast LIBERTY_TEST_DIR=$(LIBERTY_TEST_DIR) LIBERTY_TEST_LIB=$(LIBERTY_TEST_VIEWS)/lcal_fast_func.lib LIBERTY_TEST_LEF=$(VIEWS)/lcal.lef $(LAYOUT) tests/time_liberty_view.tcl)
	@tclsh tests/compare_port_slacks.tcl $(LIBERTY_TEST_DIR) $(LIBERTY_TEST_SIGNOFF) $(VIEWS)/lcal.def > $(LIBERTY_TEST_DIR)/compare.txt 2>&1; \
	    status=$$?; cat $(LIBERTY_TEST_DIR)/compare.txt; \
	    test $$status -eq 0 && grep -q '^LIBERTY-TEST PASS' $(LIBERTY_TEST_DIR)/compare.txt
