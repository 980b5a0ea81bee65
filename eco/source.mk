# Release 2.1 sources: the freeze acknowledge patch

ECO_BUILD ?= build/eco2
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCH = eco/freeze_ack.patch
ECO_COPIED = rtl model tb tests doc macros design.json
ECO_SCRIPTS = eco/apply_patch.sh eco/write_design_json.py eco/build_bench.sh eco/run_bench.sh \
    eco/copy_release_rtl.sh eco/check_release_bench.sh eco/compare_vectors.sh
ECO_PYTHON ?= python3
ECO_PERIOD_NS ?= 0.6775
ECO_BENCH_DIR = $(ECO_BUILD)/bench
ECO_RELEASE_BENCH = $(ECO_BUILD)/release_bench

# Runs that must fail on release 2.0's RTL: the freeze acknowledged in
# WAIT_SYNC and CONTROL bit 5's readback
ECO_RELEASE_CATCHES = freeze reset

# Pin the simulator to one thread and the C++ build to two jobs, as the release bench does.
ECO_BENCH_FLAGS = --binary --timing --timescale 1ps/1ps --threads 1 -j 2 -Wno-fatal

# Frozen files and the patch; a copy is redone only when one of them changes
ECO_INPUTS = $(ECO_PATCH) $(ECO_SCRIPTS) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))

.PHONY: eco-source eco-bench eco-vectors-check eco-model-test eco-bench-release eco-inputs

# Hash the inputs; the stamp changes only when their contents do
$(ECO_BUILD)/source.sha: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) | sha256sum > $@.new
	@test -f $(ECO_SOURCE)/design.json || rm -f $@
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-source: inputs changed"; fi

# Copy the frozen sources and apply the patch
$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.sha
	@sh eco/apply_patch.sh $(ECO_SOURCE) $(ECO_PATCH) $(ECO_COPIED)
	@touch $@

eco-source: $(ECO_BUILD)/source.done
	@echo "eco-source: $(ECO_SOURCE) holds release 2.1"

# Design description for sign-off, pointing at the patched copy
$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.done eco/write_design_json.py
	$(ECO_PYTHON) eco/write_design_json.py $(ECO_SOURCE) $@

# Bench of the patched copy
$(ECO_BENCH_DIR)/obj/Vlcal_tb: $(ECO_BUILD)/source.done
	@sh eco/build_bench.sh $(ECO_SOURCE) $(ECO_BENCH_DIR) "$(ECO_BENCH_FLAGS)"

eco-bench: $(ECO_BENCH_DIR)/obj/Vlcal_tb
	@bash eco/run_bench.sh $< $(ECO_SOURCE)/tests/cases $(ECO_BENCH_DIR) $(ECO_PERIOD_NS)

# Vectors written by the patched model against the patched files
eco-vectors-check: $(ECO_BUILD)/source.done
	rm -rf $(ECO_BUILD)/vectors
	PYTHONDONTWRITEBYTECODE=1 $(ECO_PYTHON) $(ECO_SOURCE)/model/gen_vectors.py --output $(ECO_BUILD)/vectors
	@sh eco/compare_vectors.sh $(ECO_BUILD)/vectors $(ECO_SOURCE)/tests/cases

# Unit tests of the patched model
eco-model-test: $(ECO_BUILD)/source.done
	PYTHONDONTWRITEBYTECODE=1 $(ECO_PYTHON) $(ECO_SOURCE)/model/test_model.py

# Patched bench on release 2.0's RTL; passes only if the named runs fail
$(ECO_RELEASE_BENCH)/source.done: $(ECO_BUILD)/source.done $(RTL_FILES)
	@sh eco/copy_release_rtl.sh $(ECO_SOURCE) $(ECO_RELEASE_BENCH)/src rtl
	@touch $@

$(ECO_RELEASE_BENCH)/obj/Vlcal_tb: $(ECO_RELEASE_BENCH)/source.done
	@sh eco/build_bench.sh $(ECO_RELEASE_BENCH)/src $(ECO_RELEASE_BENCH) "$(ECO_BENCH_FLAGS)"

eco-bench-release: $(ECO_RELEASE_BENCH)/obj/Vlcal_tb
	@bash eco/check_release_bench.sh $< $(ECO_SOURCE)/tests/cases $(ECO_RELEASE_BENCH) $(ECO_PERIOD_NS) $(ECO_RELEASE_CATCHES)
