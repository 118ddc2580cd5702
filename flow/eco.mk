# Release 1.2 is an ECO on the release 1.1 layout. The patches in eco/ are
# applied to a copy of the RTL, testbench, model and cases, which synthesis
# reads. The functional ECO stage takes the routed 1.1 database, and the
# stages after routing run unchanged in the ECO's results folder, where a
# second make call with ECO=1 builds them.
ECO_RESULTS = build/$(TOP)_eco
ECO_SOURCE = $(ECO_RESULTS)/source
ECO_SYNTH_DIR = $(ECO_RESULTS)/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(TOP)_eco.toml
# the routed release 1.1 database, which the second call's own results folder
# does not hold
ECO_START ?= build/$(TOP)/route.odb
ECO_FILES = $(shell find rtl tb model tests -type f | LC_ALL=C sort) design.json
eco_design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(ECO_SOURCE)/design.json $(1))
ECO_MAKE = $(MAKE) --no-print-directory ECO=1 FLOW_RESULTS=$(ECO_RESULTS) SYNTH_DIR=$(ECO_SYNTH_DIR) \
           CHECKS_DIR=build/checks_eco TB_DIR=$(ECO_SOURCE)/tb DESIGN_JSON=$(ECO_SOURCE)/design.json \
           RTL_FILES="$(call eco_design_field,files)"

.PHONY: eco-source eco-synth eco-views eco-model-test eco-bench

# the patched copy, with a design file whose paths lead into it
eco-source: $(ECO_SOURCE)/design.json
$(ECO_RESULTS)/source.sha: $(ECO_PATCHES) $(ECO_FILES) flow/eco_design.py
$(ECO_SOURCE)/design.json: $(ECO_RESULTS)/source.sha
	test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch -r - < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py --source $(ECO_SOURCE)

eco-synth: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) synth

# the changed netlist's logic that the 1.1 layout lacks
ifndef ECO
$(ECO_RESULTS)/eco_patch.tcl: $(RESULTS)/final.v eco-synth flow/eco_cones.py
	python3 flow/eco_cones.py --start $(RESULTS)/final.v --new $(ECO_SYNTH_DIR)/$(TOP).v \
	    --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(addprefix --lib ,$(filter %.lib,$(KIT_FILES))) --inserted 'scan_out*' --output $@.new > $(ECO_RESULTS)/eco_cones.log
	cat $(ECO_RESULTS)/eco_cones.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

eco-views: $(RESULTS)/route.odb $(ECO_RESULTS)/eco_patch.tcl
	$(ECO_MAKE) views views-manifest

# the patched model's own tests, and the patched cases against it
eco-model-test: $(ECO_SOURCE)/design.json
	python3 $(ECO_SOURCE)/tests/test_model.py
	python3 $(ECO_SOURCE)/tests/gen_cases.py --check

# the patched testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

# The functional ECO stage replaces the route stage's ECO in the second call.
ifdef ECO
$(RESULTS)/functional_eco.sha: $(ECO_START) $(RESULTS)/eco_patch.tcl flow/functional_eco.tcl $(STAGE_INPUTS)
$(RESULTS)/route.odb $(RESULTS)/route.def $(RESULTS)/route_slow.spef $(RESULTS)/route_fast.spef &: $(RESULTS)/functional_eco.sha
	ECO_START=$(ECO_START) ECO_PATCH=$(RESULTS)/eco_patch.tcl $(ROUTER) -log $(RESULTS)/functional_eco.log \
	    flow/functional_eco.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/functional_eco.log; exit 1)
	grep '^eco:' $(RESULTS)/functional_eco.log | grep -v '^eco: hold round'
endif

# the region of the ECO's new cells, selected, for the release record; the
# selection needs the GUI, which draws off screen
ECO_NEW_CELLS = ^(eco|hold_eco|u_blob_path[.]u_tracker[.]replaced)
doc/images/eco_region.png: $(ECO_RESULTS)/final.def flow/eco_picture.tcl
	{ cat flow/eco_picture.tcl; echo exit; } > $(ECO_RESULTS)/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.5 \
	    PICTURE_NEW='$(ECO_NEW_CELLS)' KIT_DIR=$(KIT_DIR) openroad -no_init -gui $(ECO_RESULTS)/eco_picture.tcl \
	    > $(ECO_RESULTS)/eco_picture.log 2>&1 || { tail -5 $(ECO_RESULTS)/eco_picture.log; exit 1; }
	grep '^picture:' $(ECO_RESULTS)/eco_picture.log

# worst slack of the paths that the ECO touched
.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/route.odb
	FLOW_RESULTS=$(ECO_RESULTS) $(ROUTER) -log $(ECO_RESULTS)/eco_paths.log flow/eco_paths.tcl > /dev/null 2>&1 \
	    || { grep '^eco paths:' $(ECO_RESULTS)/eco_paths.log; tail -5 $(ECO_RESULTS)/eco_paths.log; exit 1; }
	grep '^eco paths:' $(ECO_RESULTS)/eco_paths.log
