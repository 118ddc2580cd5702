# Not part of the build: the Makefile does not include this file, since the
# release 1.4 change is in the RTL. It runs with the Makefile of commit
# b416cd0 (tag v1.4), which includes it.
#
# Release 1.4 is a metal-only change on the release 1.3 layout. The patches
# in eco/ are applied to a copy of the RTL, testbench, model and cases, which
# synthesis reads for the reference netlist of the change. The change's own
# logic (eco/*.sv, with its ports bound to the start layout in eco/*.bind)
# is synthesized onto the spare kinds alone and placed on spares of the
# routed 1.3 database, and the stages after routing run unchanged in the
# ECO's results folder, where a second make call with ECO=1 builds them.
ECO_RESULTS = build/$(TOP)_eco
ECO_SOURCE = $(ECO_RESULTS)/source
ECO_SYNTH_DIR = $(ECO_RESULTS)/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_CHANGE = lamp_age_spares
ECO_CHANGE_RTL = rtl/lamp_age.sv
ECO_CHANGE_DIR = $(ECO_RESULTS)/change
# the release 1.3 layout, which the base results folder holds
ECO_START_DEF = build/$(TOP)/final.def
ECO_START_DB = build/$(TOP)/final.odb
ECO_START_PLAN = build/$(TOP)/spare_plan.txt
ECO_ROUNDS = 16
ECO_FILES = $(shell find rtl tb model tests -type f | LC_ALL=C sort) design.json
eco_design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(ECO_SOURCE)/design.json $(1))
ECO_MAKE = $(MAKE) --no-print-directory ECO=1 FLOW_RESULTS=$(ECO_RESULTS) SYNTH_DIR=$(ECO_SYNTH_DIR) \
           CHECKS_DIR=build/checks_eco TB_DIR=$(ECO_SOURCE)/tb DESIGN_JSON=$(ECO_SOURCE)/design.json \
           RTL_FILES="$(call eco_design_field,files)" SPARE_PLAN=$(ECO_START_PLAN) SPARE_USED=$(ECO_RESULTS)/spares_used.txt

.PHONY: eco-source eco-synth eco-views eco-model-test eco-bench eco-plan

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
$(ECO_SOURCE)/$(ECO_CHANGE_RTL): $(ECO_SOURCE)/design.json
	test -f $@

eco-synth: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) synth

# the change's own logic, on the spare kinds alone
$(ECO_CHANGE_DIR)/inputs.sha: $(ECO_SOURCE)/$(ECO_CHANGE_RTL) eco/$(ECO_CHANGE).sv tools/eco_synth.tcl
$(ECO_CHANGE_DIR)/$(ECO_CHANGE).v: $(ECO_CHANGE_DIR)/inputs.sha
	mkdir -p $(ECO_CHANGE_DIR)
	$(call ECO_SYNTH,$(ECO_CHANGE),$(ECO_SOURCE)/$(ECO_CHANGE_RTL) eco/$(ECO_CHANGE).sv,$(ECO_CHANGE_DIR)) \
	    > $(ECO_CHANGE_DIR)/synth.log 2>&1 || (tail -20 $(ECO_CHANGE_DIR)/synth.log; exit 1)
	cat $(ECO_CHANGE_DIR)/cells.txt

# The plan alone, for reading before the stage routes: cells by kind, the
# spares, the legs, the nets drawn again and extended.
eco-plan: $(ECO_CHANGE_DIR)/$(ECO_CHANGE).v $(ECO_START_DEF) eco/$(ECO_CHANGE).bind flow/eco_plan.py
	mkdir -p $(ECO_RESULTS)/plan_only
	python3 flow/eco_plan.py --def $(ECO_START_DEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --netlist $(ECO_CHANGE_DIR)/$(ECO_CHANGE).v --bindings eco/$(ECO_CHANGE).bind --spares $(ECO_START_PLAN) \
	    --plan $(ECO_RESULTS)/plan_only/eco_plan.txt --tcl $(ECO_RESULTS)/plan_only/eco_plan.tcl \
	    --used-out $(ECO_RESULTS)/plan_only/spares_used.txt

# The metal-only stage on the routed 1.3 layout. A round plans the spares and
# routes the changed nets; spares near a violation that the router leaves go
# to other spares in the next round. The routes are then spliced into the
# patched layout, which becomes the ECO's route stage database.
ifndef ECO
ECO_STAGE_FILES = $(ECO_RESULTS)/route.odb $(ECO_RESULTS)/route.def $(ECO_RESULTS)/route_slow.spef \
                  $(ECO_RESULTS)/route_fast.spef $(ECO_RESULTS)/spares_used.txt $(ECO_RESULTS)/eco_plan.txt
$(ECO_RESULTS)/metal_eco.sha: $(ECO_START_DEF) $(ECO_START_DB) $(ECO_START_PLAN) $(ECO_CHANGE_DIR)/$(ECO_CHANGE).v eco/$(ECO_CHANGE).bind \
                              flow/metal_eco.sh flow/metal_eco_kept.tcl flow/metal_eco_clock_slew.tcl flow/eco_clock_slew.py flow/eco_plan.py flow/metal_eco.tcl flow/eco_splice.py \
                              flow/metal_eco_database.tcl \
                              flow/metal_eco_finish.tcl $(STAGE_INPUTS)
$(ECO_STAGE_FILES) &: $(ECO_RESULTS)/metal_eco.sha
	ROUTER="$(ROUTER)" RESULTS=$(ECO_RESULTS) START_DEF=$(ECO_START_DEF) START_DB=$(ECO_START_DB) START_PLAN=$(ECO_START_PLAN) \
	    NETLIST=$(ECO_CHANGE_DIR)/$(ECO_CHANGE).v BINDINGS=eco/$(ECO_CHANGE).bind ROUNDS=$(ECO_ROUNDS) \
	    LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef flow/metal_eco.sh
endif

eco-views: $(ECO_RESULTS)/route.odb $(ECO_SOURCE)/design.json
	$(ECO_MAKE) views views-manifest

# the patched model's own tests, and the patched cases against it
eco-model-test: $(ECO_SOURCE)/design.json
	python3 $(ECO_SOURCE)/tests/test_model.py
	python3 $(ECO_SOURCE)/tests/gen_cases.py --check

# the patched testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

# the region of the change, its spares selected, for the release record; the
# selection needs the GUI, which draws off screen
doc/images/eco_region.png: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/spares_used.txt $(ECO_RESULTS)/metal_eco_changed.txt flow/eco_picture.tcl
	{ cat flow/eco_picture.tcl; echo exit; } > $(ECO_RESULTS)/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.5 \
	    PICTURE_NETS=$(ECO_RESULTS)/metal_eco_changed.txt \
	    PICTURE_NEW="^($$(awk '!/^#/ && NF { printf "%s%s", sep, $$1; sep = "|" }' $(ECO_RESULTS)/spares_used.txt))$$" \
	    KIT_DIR=$(KIT_DIR) openroad -no_init -gui $(ECO_RESULTS)/eco_picture.tcl \
	    > $(ECO_RESULTS)/eco_picture.log 2>&1 || { tail -5 $(ECO_RESULTS)/eco_picture.log; exit 1; }
	grep '^picture:' $(ECO_RESULTS)/eco_picture.log

# the changed nets' wires and timing, for the release record
.PHONY: eco-nets-table
eco-nets-table: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/metal_eco_changed.txt flow/eco_nets_table.py
	python3 flow/eco_nets_table.py --start $(ECO_START_DEF) --eco $(ECO_RESULTS)/final.def \
	    --changed $(ECO_RESULTS)/metal_eco_changed.txt --finish $(ECO_RESULTS)/metal_eco_finish.log \
	    --output $(ECO_RESULTS)/eco_nets.rst
