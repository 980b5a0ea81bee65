# Top-level testbench

BENCH_DIR ?= build/bench
BENCH_VECTORS ?= tests/cases
BENCH_RUNS ?= $(sort $(basename $(notdir $(wildcard $(BENCH_VECTORS)/*.txt))))
BENCH_SOURCES ?= $(wildcard rtl/*.v) $(wildcard macros/*.v) tb/kit_cells.v tb/lcal_tb.sv
BENCH_FILES ?= -f tb/bench.f $(wildcard rtl/*.v)
BENCH_PLUSARGS ?=
BENCH_BINARY = $(BENCH_DIR)/obj/Vlcal_tb
VERILATOR ?= verilator

# Pin the simulator to one thread and the C++ build to two jobs on the shared machine.
BENCH_FLAGS = --binary --timing --timescale 1ps/1ps --threads 1 -j 2 -Wno-fatal

.PHONY: bench bench-run

# build the bench
$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.f
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building into $(BENCH_DIR)"
	@$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# run every vector file, one line per run
bench: $(BENCH_BINARY)
	@passed=0; \
	failed=0; \
	if [ -z "$(BENCH_RUNS)" ]; then \
	    echo "bench: no vector files in $(BENCH_VECTORS)"; \
	    failed=1; \
	fi; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$run +vector_dir=$(BENCH_VECTORS) $(BENCH_PLUSARGS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); \
	        printf '%-12s PASS %6.1f s\n' $$run $$seconds; \
	    else \
	        failed=$$((failed + 1)); \
	        printf '%-12s FAIL %6.1f s  %s (%s)\n' $$run $$seconds "$$last" $$log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# run one vector file with its full log
bench-run: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-run: give TEST=name"; exit 1; }
	$(BENCH_BINARY) +test=$(TEST) +vector_dir=$(BENCH_VECTORS) $(BENCH_PLUSARGS)
