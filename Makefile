TOP = lamp_detector
CONFIG = signoff/$(TOP).toml
PLACED_DEF = build/$(TOP)/placed.def

include flow/flow.mk
include flow/checks.mk
include flow/targets.mk
include tests/targets/targets.mk

.DEFAULT_GOAL := place

.PHONY: test tools-check model-test cases-check bench mutants early signoff

# reference model and its committed cases
model-test:
	python3 tests/test_model.py

cases-check:
	python3 tests/gen_cases.py --check

# testbench on the RTL, then its coverage and the mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# constraints and taps of the placed design
early: build/$(TOP)/placed.odb
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# what CI runs: every step, then one line of counts
CI_STEPS = tools-check model-test cases-check mutants flow-ci spare-report spare-report-broken spare-report-broken-used \
           scan-sim scan-sim-broken xcheck xcheck-broken latency-check latency-check-broken label-check \
           label-check-broken gate-assertions gate-assertions-broken reset-writes-broken sdc-check sdc-check-broken early

# sign-off of the layout: the project's own scripts on the routed design,
# then the whole sign-off run, whose misses must stand on its pending list
SIGNOFF_SCRIPTS = layout-check layout-check-broken trunk-report trunk-report-broken clock-report clock-report-broken \
                  clock-report-broken-sram clock-report-broken-copy clock-report-broken-slew sram-slew sram-slew-broken sdc-check sdc-check-broken \
                  scan-sim scan-sim-broken xcheck xcheck-broken \
                  latency-check latency-check-broken label-check label-check-broken \
                  gate-assertions gate-assertions-broken views-check views-check-broken views-manifest-broken \
                  spare-report spare-report-broken reset-writes-broken

signoff: $(RESULTS)/final.gds views views-manifest
	@failed=0; \
	for step in $(SIGNOFF_SCRIPTS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(RESULTS)/final.v SPARE_DB=$(RESULTS)/final.odb \
	        || { failed=$$((failed + 1)); echo "FAILED: $$step"; }; \
	done; \
	echo "== signoff run"; \
	signoff run $(CONFIG) -D results=$(RESULTS) || { failed=$$((failed + 1)); echo "FAILED: signoff run"; }; \
	echo "$$failed failed"; \
	test $$failed -eq 0

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# pictures of the placed and the routed design for the documents
doc/images/placed.png: build/$(TOP)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/placed.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=4 \
	    KIT_DIR=$(KIT_DIR) openroad -exit -no_init flow/picture.tcl > $(RESULTS)/picture.log 2>&1

doc/images/routed.png: $(RESULTS)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=4 \
	    KIT_DIR=$(KIT_DIR) openroad -exit -no_init flow/picture.tcl > $(RESULTS)/picture_routed.log 2>&1
