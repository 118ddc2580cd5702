LATENCY_SEED ?= 1
LABEL_SEED ?= 1
LABEL_RTL = $(filter %/lamp_pkg.sv %/labeler.sv %/lowest_set.sv %/clock_gate.sv %/sram_8x1024.sv,$(RTL_FILES))

.PHONY: latency-check latency-check-broken label-check label-check-broken

# pixel latency from the FIFO take to the pixel port, under short pix_ready stalls
latency-check:
	rm -rf $(CHECKS_DIR)/latency
	mkdir -p $(CHECKS_DIR)/latency
	printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/targets/latency_tb.sv > $(CHECKS_DIR)/latency/files.f
	$(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/latency/files.f --top latency_tb --seed $(LATENCY_SEED) \
	    > $(CHECKS_DIR)/latency/sim.log 2>&1 || { tail -20 $(CHECKS_DIR)/latency/sim.log; exit 1; }
	grep '^latency' $(CHECKS_DIR)/latency/sim.log
	grep -q '^latency PASSED' $(CHECKS_DIR)/latency/sim.log

# The same run with two more credits must fail on latency.
latency-check-broken:
	rm -rf $(CHECKS_DIR)/latency-broken
	mkdir -p $(CHECKS_DIR)/latency-broken
	tclsh tests/targets/extra_credits.tcl $(CHECKS_DIR)/latency-broken/pixel_output.sv
	printf '%s\n' $(patsubst rtl/pixel_output.sv,$(CHECKS_DIR)/latency-broken/pixel_output.sv,$(RTL_FILES)) \
	    $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/targets/latency_tb.sv > $(CHECKS_DIR)/latency-broken/files.f
	if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/latency-broken/files.f --top latency_tb --seed $(LATENCY_SEED) \
	    > $(CHECKS_DIR)/latency-broken/sim.log 2>&1; then \
	    echo "latency-check-broken: the extra credits passed"; exit 1; \
	fi
	grep -q 'latency: pair [0-9]* took 1[1-9] cycles from the FIFO' $(CHECKS_DIR)/latency-broken/sim.log \
	    && grep -q '^latency: worst 1[1-9] cycles over [1-9][0-9]* pairs' $(CHECKS_DIR)/latency-broken/sim.log \
	    || { echo "latency-check-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/latency-broken/sim.log; exit 1; }
	grep '^latency: worst' $(CHECKS_DIR)/latency-broken/sim.log
	@echo "latency-check-broken: the extra credits fail as expected"

# one label decision per binned pixel and cycle, against 8-connected components
label-check:
	rm -rf $(CHECKS_DIR)/label
	mkdir -p $(CHECKS_DIR)/label
	printf '%s\n' $(LABEL_RTL) $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/targets/label_tb.sv > $(CHECKS_DIR)/label/files.f
	$(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/label/files.f --top label_tb --seed $(LABEL_SEED) \
	    > $(CHECKS_DIR)/label/sim.log 2>&1 || { tail -20 $(CHECKS_DIR)/label/sim.log; exit 1; }
	grep '^label' $(CHECKS_DIR)/label/sim.log
	grep -q '^label PASSED' $(CHECKS_DIR)/label/sim.log

# The same run with the W neighbour one pixel stale must fail on the components.
label-check-broken:
	rm -rf $(CHECKS_DIR)/label-broken
	mkdir -p $(CHECKS_DIR)/label-broken
	tclsh tests/targets/stale_west.tcl $(CHECKS_DIR)/label-broken/labeler.sv
	printf '%s\n' $(patsubst rtl/labeler.sv,$(CHECKS_DIR)/label-broken/labeler.sv,$(LABEL_RTL)) \
	    $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/targets/label_tb.sv > $(CHECKS_DIR)/label-broken/files.f
	if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/label-broken/files.f --top label_tb --seed $(LABEL_SEED) \
	    > $(CHECKS_DIR)/label-broken/sim.log 2>&1; then \
	    echo "label-check-broken: the stale W neighbour passed"; exit 1; \
	fi
	grep -q 'label: frame [0-9]*, pixel ([0-9]*, [0-9]*) \(joins\|splits\)' $(CHECKS_DIR)/label-broken/sim.log \
	    && grep -q 'label FAILED: [1-9][0-9]* errors' $(CHECKS_DIR)/label-broken/sim.log \
	    || { echo "label-check-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/label-broken/sim.log; exit 1; }
	grep -m 3 'label: frame' $(CHECKS_DIR)/label-broken/sim.log | sed 's/^.*label: /label: /'
	@echo "label-check-broken: the stale W neighbour fails as expected"

# every run of the testbench on the RTL with its assertions on, those beside
# the clock gates among them, and with the testbench's probes inside the RTL
TB_DIR ?= tb
DESIGN_JSON ?= design.json
BENCH_FILES = $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) $(TB_DIR)/lamp_bench_pkg.sv $(TB_DIR)/lamp_detector_tb.sv
BENCH_RUNS := $(shell python3 -c 'import json, sys; print("\n".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))
.PHONY: gate-assertions gate-assertions-broken
gate-assertions:
	rm -rf $(CHECKS_DIR)/assertions
	mkdir -p $(CHECKS_DIR)/assertions
	printf '%s\n' $(BENCH_FILES) > $(CHECKS_DIR)/assertions/files.f
	test -n "$(BENCH_RUNS)" || { echo "gate-assertions: no bench runs in $(DESIGN_JSON)"; exit 1; }
	failed=0; index=0; \
	for run in $(BENCH_RUNS); do \
	    index=$$((index + 1)); log=$(CHECKS_DIR)/assertions/run$$index.log; \
	    if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_PROBES) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/assertions/files.f \
	        --top lamp_detector_tb --seed 1 $$(echo $$run | tr , ' ') > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	        echo "gate-assertions: $$run passes"; \
	    else \
	        echo "gate-assertions: FAIL $$run"; tail -5 $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# The basic case on a labeler whose mask gate misses foreground pixels must
# fail on the gate's assertion.
gate-assertions-broken:
	rm -rf $(CHECKS_DIR)/assertions-broken
	mkdir -p $(CHECKS_DIR)/assertions-broken
	tclsh tests/targets/narrow_mask_gate.tcl $(CHECKS_DIR)/assertions-broken/labeler.sv
	printf '%s\n' $(patsubst rtl/labeler.sv,$(CHECKS_DIR)/assertions-broken/labeler.sv,$(BENCH_FILES)) \
	    > $(CHECKS_DIR)/assertions-broken/files.f
	if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/assertions-broken/files.f --top lamp_detector_tb \
	    --seed 1 +test=case +case=basic > $(CHECKS_DIR)/assertions-broken/sim.log 2>&1; then \
	    echo "gate-assertions-broken: the narrow mask gate passed"; exit 1; \
	fi
	grep -q 'mask_gate_hold' $(CHECKS_DIR)/assertions-broken/sim.log \
	    || { echo "gate-assertions-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/assertions-broken/sim.log; exit 1; }
	grep -m 2 'mask_gate_hold' $(CHECKS_DIR)/assertions-broken/sim.log
	@echo "gate-assertions-broken: the narrow mask gate fails as expected"

# The resets run on a blob table whose write_valid has no reset must fail on
# the write that the SRAM models take while the core is in reset.
.PHONY: reset-writes-broken
reset-writes-broken:
	rm -rf $(CHECKS_DIR)/reset-writes-broken
	mkdir -p $(CHECKS_DIR)/reset-writes-broken
	tclsh tests/targets/unreset_write_valid.tcl $(CHECKS_DIR)/reset-writes-broken/blob_table.sv
	printf '%s\n' $(patsubst rtl/blob_table.sv,$(CHECKS_DIR)/reset-writes-broken/blob_table.sv,$(BENCH_FILES)) \
	    > $(CHECKS_DIR)/reset-writes-broken/files.f
	$(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/reset-writes-broken/files.f --top lamp_detector_tb \
	    --seed 1 +test=resets > $(CHECKS_DIR)/reset-writes-broken/sim.log 2>&1 || true
	if grep -q '^BENCH PASS' $(CHECKS_DIR)/reset-writes-broken/sim.log; then \
	    echo "reset-writes-broken: the unreset write_valid passed"; exit 1; \
	fi
	grep -q 'writes into 32x256 SRAMs at a core_clk edge while the core is in reset' $(CHECKS_DIR)/reset-writes-broken/sim.log \
	    && grep -q '^BENCH FAIL' $(CHECKS_DIR)/reset-writes-broken/sim.log \
	    || { echo "reset-writes-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/reset-writes-broken/sim.log; exit 1; }
	grep -m 2 'while the core is in reset' $(CHECKS_DIR)/reset-writes-broken/sim.log
	@echo "reset-writes-broken: the unreset write_valid fails as expected"
