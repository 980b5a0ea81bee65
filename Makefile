# Hickory-LCAL build

.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/lcal.toml
SIGNOFF_OUT = build/signoff
PYTHON ?= python3
RTL_LINT_FILES = $(sort $(wildcard rtl/*.v)) $(wildcard macros/*.v) tb/kit_cells.v

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/tests.mk

.PHONY: help lint lock function early ci signoff own-checks

help:
	@echo "make ci         the checks that run on every landing (model, lint, sign-off function group, flow, early sign-off)"
	@echo "make signoff    the flow to GDS, the project's own checks and the whole sign-off"
	@echo "make bench      the top-level testbench, every run"
	@echo "make place      synthesis, floorplan, scan and placement"
	@echo "make views      hand-off views of the final layout"

# Lint the RTL as the bench builds it
lint:
	@echo "lint: verilator -Wall on rtl/"
	@mkdir -p build
	@verilator --lint-only -Wall -Wno-fatal --top-module lcal $(RTL_LINT_FILES) > build/lint.log 2>&1 || { cat build/lint.log; exit 1; }
	@grep -c '%Warning' build/lint.log | xargs echo "lint: warnings:"

# Compare the locked limits with the project's copy
lock:
	signoff lock

# Sign-off's function group on the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# Sign-off's early checks on the placed design
early: $(FLOW_BUILD)/place_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place_detail.def --out $(SIGNOFF_OUT)/early

# Every check that runs on a landing, with one summary line
ci:
	@bash .ci/steps.sh

# The project's own checks of the final layout
own-checks: final checks $(REPORTS)/check_router_drc.txt $(REPORTS)/check_routed_slack.txt check_clock_tree
	$(MAKE) equivalence TEST_DATABASE=$(FLOW_BUILD)/final.odb
	$(MAKE) four-state
	$(MAKE) scan-flush TEST_DATABASE=$(FLOW_BUILD)/final.odb
	$(MAKE) divider-phase TEST_DATABASE=$(FLOW_BUILD)/final.odb

# Every stage to GDS, every own check and the whole sign-off
# Every check runs even when another fails; one summary line each, and the
# exit status is non-zero if any failed. SIGNOFF_ARGS may hold --release or
# --record.
SIGNOFF_ARGS ?=
SIGNOFF_NAMES ?= lcal
signoff:
	SIGNOFF_NAMES="$(SIGNOFF_NAMES)" SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	    FLOW_BUILD=$(FLOW_BUILD) bash checks/signoff_all.sh
