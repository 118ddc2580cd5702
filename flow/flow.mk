ifndef SYNTH
include tools/tools.mk
endif

FLOW_RESULTS ?= build/$(TOP)
RESULTS = $(FLOW_RESULTS)
KIT_FILES = $(foreach master,sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
              $(KIT_DIR)/$(master).lef $(KIT_DIR)/$(master)_TT_1p8V_25C.lib)
FLOW_LIB = $(wildcard flow/lib/*.tcl)
# chains per clock, in the order of the scan ports; core_chains in the SDC
# times their ports alike
SCAN_CHAINS = core_clk 6 sns_clk 2
export KIT_DIR SYNTH_NETLIST SCAN_CHAINS FLOW_RESULTS

.PHONY: kit synth floorplan place cts route trunk-report trunk-report-broken gds flow-ci cell-census slew-trace

# content stamps
# Each stage depends on a stamp of its inputs' checksums, which is rewritten
# only when their content changes, so that a fresh checkout or a touched
# file redoes nothing. Every stage of the router reads the constraints, the
# hooks and the kit copies as well as its script.
.PHONY: FORCE
FORCE:
%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
STAGE_INPUTS = $(FLOW_LIB) constraints/$(TOP).sdc $(ROUTER_HOOKS) $(KIT_FILES)

kit: $(KIT_FILES)
$(KIT_DIR)/inputs.sha: flow/prepare_kit.tcl
$(KIT_FILES) &: $(KIT_DIR)/inputs.sha
	tclsh flow/prepare_kit.tcl $(KIT_DIR)

synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) constraints/$(TOP).sdc tools/synth.tcl $(KIT_FILES)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

floorplan: $(RESULTS)/floorplan.odb
$(RESULTS)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_INPUTS)
$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.sha
	$(ROUTER) -log $(RESULTS)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/floorplan.log; exit 1)

place: $(RESULTS)/placed.odb
$(RESULTS)/place.sha: $(RESULTS)/floorplan.odb flow/place.tcl $(STAGE_INPUTS)
$(RESULTS)/placed.odb: $(RESULTS)/place.sha
	$(ROUTER) -log $(RESULTS)/place.log flow/place.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/place.log; exit 1)

cts: $(RESULTS)/cts.odb
$(RESULTS)/cts.sha: $(RESULTS)/placed.odb flow/cts.tcl $(STAGE_INPUTS)
$(RESULTS)/cts.odb: $(RESULTS)/cts.sha
	$(ROUTER) -log $(RESULTS)/cts.log flow/cts.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/cts.log; exit 1)

route: $(RESULTS)/route.odb
$(RESULTS)/route.sha: $(RESULTS)/cts.odb flow/route.tcl $(STAGE_INPUTS)
$(RESULTS)/detailed.odb: $(RESULTS)/route.sha
	$(ROUTER) -log $(RESULTS)/route.log flow/route.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/route.log; exit 1)

# ECO on the routed database, then the parasitics of each corner
ifndef ECO
$(RESULTS)/eco.sha: $(RESULTS)/detailed.odb flow/eco.tcl $(STAGE_INPUTS)
$(RESULTS)/route.odb $(RESULTS)/route.def $(RESULTS)/route_slow.spef $(RESULTS)/route_fast.spef &: $(RESULTS)/eco.sha
	$(ROUTER) -log $(RESULTS)/eco.log flow/eco.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/eco.log; exit 1)
	grep '^eco:' $(RESULTS)/eco.log
endif

# final views, and the GDS merged with the kit's cells and the srams
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
              $(SRAM_MASTERS:%=$(KIT_DIR)/%.lef)
STREAM_GDSS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
              $(SRAM_MASTERS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)

gds: $(RESULTS)/final.gds
$(RESULTS)/finish.sha: $(RESULTS)/route.odb flow/finish.tcl $(STAGE_INPUTS)
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(RESULTS)/finish.sha
	$(ROUTER) -log $(RESULTS)/finish.log flow/finish.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/finish.log; exit 1)
$(RESULTS)/stream.sha: $(RESULTS)/final.def flow/stream_gds.py
$(RESULTS)/final.gds: $(RESULTS)/stream.sha
	klayout -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDSS)" \
	    -rd def_file=$(RESULTS)/final.def -rd gds_out=$@ > $(RESULTS)/stream.log 2>&1 || (tail -20 $(RESULTS)/stream.log; exit 1)
	grep '^stream:' $(RESULTS)/stream.log

# hand-off views beside the GDS, final.v and the slow and fast parasitics
# of the route stage
.PHONY: views
VIEWS = $(RESULTS)/$(TOP)_slow.lib $(RESULTS)/$(TOP)_fast.lib $(RESULTS)/$(TOP).lef \
        $(RESULTS)/$(TOP)_func.sdc $(RESULTS)/$(TOP)_shift.sdc $(RESULTS)/route_typical.spef
views: $(VIEWS) $(RESULTS)/views_arrivals.txt $(RESULTS)/final.gds
$(RESULTS)/views.sha: $(RESULTS)/final.odb flow/views.tcl $(STAGE_INPUTS)
run_view = VIEW=$(1) $(ROUTER) -log $(RESULTS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
               || (tail -20 $(RESULTS)/views_$(1).log; exit 1)
$(RESULTS)/$(TOP)_%.lib: $(RESULTS)/views.sha
	$(call run_view,$*)
$(RESULTS)/$(TOP)_%.sdc: $(RESULTS)/views.sha
	$(call run_view,$*)
$(RESULTS)/$(TOP).lef: $(RESULTS)/views.sha
	$(call run_view,abstract)
$(RESULTS)/route_typical.spef: $(RESULTS)/views.sha
	$(call run_view,typical)

# the clock arrivals that the timing views were written with
$(RESULTS)/views_arrivals.txt: $(RESULTS)/$(TOP)_slow.lib $(RESULTS)/$(TOP)_fast.lib
	grep -h '^views: ' $(RESULTS)/views_slow.log $(RESULTS)/views_fast.log > $@.new
	test $$(grep -c ' mean arrival ' $@.new) -eq 4 && test $$(grep -c ' capture register ' $@.new) -eq 2 \
	    || { echo "views: the arrivals are missing from the timing view logs"; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# sizes and checksums of the views, with the commit and the run that made
# them
.PHONY: views-manifest views-manifest-broken
views-manifest: views $(RESULTS)/final.v $(RESULTS)/route.odb
	python3 flow/views_manifest.py --results $(RESULTS) --target $@ --output $(RESULTS)/views_manifest.rst

# A copy of the results folder made of links, without the shift-mode
# constraints, must stop the manifest.
views-manifest-broken: views $(RESULTS)/final.v $(RESULTS)/route.odb
	rm -rf $(CHECKS_DIR)/views-manifest-broken
	mkdir -p $(CHECKS_DIR)/views-manifest-broken
	for path in $(abspath $(RESULTS))/*; do \
	    case $$(basename $$path) in \
	        $(TOP)_shift.sdc | views_manifest.rst) ;; \
	        *) ln -s $$path $(CHECKS_DIR)/views-manifest-broken/ ;; \
	    esac; \
	done
	if python3 flow/views_manifest.py --results $(CHECKS_DIR)/views-manifest-broken --target $@ \
	    --output $(CHECKS_DIR)/views-manifest-broken/views_manifest.rst > $(CHECKS_DIR)/views-manifest-broken.log 2>&1; then \
	    echo "views-manifest-broken: the folder without $(TOP)_shift.sdc passed"; exit 1; \
	fi
	grep '^views manifest: missing or empty in .*: $(TOP)_shift.sdc$$' $(CHECKS_DIR)/views-manifest-broken.log \
	    || { echo "views-manifest-broken: not the expected failure"; cat $(CHECKS_DIR)/views-manifest-broken.log; exit 1; }
	test ! -e $(CHECKS_DIR)/views-manifest-broken/views_manifest.rst \
	    || { echo "views-manifest-broken: a manifest was written"; exit 1; }
	@echo "views-manifest-broken: the folder without the shift constraints fails as expected"

# layers, rule, load, slew and drawn width and clearance of each clock
# trunk net and port net; TRUNK_DB checks another routed database
trunk-report: $(RESULTS)/route.odb
	$(ROUTER) -log $(RESULTS)/trunk_report.log flow/trunk_report.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^trunk:' $(RESULTS)/trunk_report.log || tail -20 $(RESULTS)/trunk_report.log; exit $$status

# Copies of the routed database with one fault at the core_clk rise must
# each fail on it: the rise without its rule, the rule's met4 width at the
# layer's, and a signal wire 0.30 um beside the rise. The first and the last
# must fail on nothing else.
trunk-report-broken: $(RESULTS)/route.odb
	rm -rf $(CHECKS_DIR)/trunk-broken
	mkdir -p $(CHECKS_DIR)/trunk-broken
	for fault in rule narrow crowded; do \
	    copy=$(CHECKS_DIR)/trunk-broken/$$fault.odb; \
	    log=$(CHECKS_DIR)/trunk-broken/$$fault.log; \
	    TRUNK_FAULT=$$fault TRUNK_SOURCE=$(RESULTS)/route.odb TRUNK_COPY=$$copy $(ROUTER) \
	        -log $(CHECKS_DIR)/trunk-broken/make_$$fault.log tests/cases/make_bad_trunks.tcl > /dev/null 2>&1 \
	        || { tail -20 $(CHECKS_DIR)/trunk-broken/make_$$fault.log; exit 1; }; \
	    TRUNK_DB=$$copy $(ROUTER) -log $$log flow/trunk_report.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    rm -f $$copy; \
	    if [ $$status -eq 0 ]; then echo "trunk-report-broken: the $$fault trunk passed"; exit 1; fi; \
	    case $$fault in \
	        rule) expected='not at double width and spacing on met4 and met5' ;; \
	        narrow) expected='met4 width 0\.300 um at .*, under 0\.60 um' ;; \
	        crowded) expected='met4 clearance 0\.300 um at .* to [^ ]*, under 0\.60 um' ;; \
	    esac; \
	    grep "^trunk: FAIL core_clk_root[0-9]*: $$expected\$$" $$log \
	        && { [ $$fault = narrow ] || [ $$(grep -c '^trunk: FAIL' $$log) -eq 1 ]; } \
	        || { echo "trunk-report-broken: not the expected failure for $$fault"; grep '^trunk:' $$log || tail -20 $$log; exit 1; }; \
	done
	@echo "trunk-report-broken: each faulty trunk fails as expected"

# power of a sign-off run by cell class and by unit, with the flops' data
# activity; POWER_RUN names the run's folder
POWER_RUN ?= build/signoff/$(TOP)
.PHONY: power-table
power-table:
	python3 flow/power_table.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_RUN)/layout/final.v \
	    --activity $(POWER_RUN)/activity/activity.tcl

# cells of each stage's database by the step that added them
.PHONY: cell-census
cell-census: $(RESULTS)/final.odb
	@for stage in floorplan placed cts final; do \
	    CENSUS_DB=$(RESULTS)/$$stage.odb $(ROUTER) -log $(RESULTS)/census_$$stage.log flow/cell_census.tcl > /dev/null 2>&1 \
	        || { grep '^census:' $(RESULTS)/census_$$stage.log; tail -5 $(RESULTS)/census_$$stage.log; exit 1; }; \
	    sed -n "s/^census: /$$stage /p" $(RESULTS)/census_$$stage.log; \
	done

# slew and capacitance buffers by the driver of their tree, the largest trees
# and a summary by class and stage; the log holds every tree, and TRACE_DB
# traces another database
.PHONY: slew-trace
TRACE_DB ?= $(RESULTS)/final.odb
slew-trace: $(TRACE_DB)
	TRACE_DB=$(TRACE_DB) $(ROUTER) -log $(RESULTS)/slew_trace.log flow/slew_trace.tcl > /dev/null 2>&1 \
	    || { grep '^trace' $(RESULTS)/slew_trace.log; tail -5 $(RESULTS)/slew_trace.log; exit 1; }
	grep -m 41 '^trace: ' $(RESULTS)/slew_trace.log
	grep '^trace [a-z]*: ' $(RESULTS)/slew_trace.log

# what the strongest cells give at an sram input at each corner, and the
# slews and slack at the sram inputs of the routed design; SLEW_DB reports
# on another routed database, with its parasitics beside it
.PHONY: sram-drive sram-slew sram-slew-broken
sram-drive:
	mkdir -p build/sram_drive
	$(ROUTER) -log build/sram_drive/sram_drive.log flow/sram_drive.tcl > /dev/null 2>&1 \
	    || (tail -20 build/sram_drive/sram_drive.log; exit 1)
	grep '^sram drive:' build/sram_drive/sram_drive.log

sram-slew: $(RESULTS)/route.odb $(RESULTS)/route_typical.spef
	$(ROUTER) -log $(RESULTS)/sram_slew.log flow/sram_slew_report.tcl > /dev/null 2>&1 \
	    || (tail -20 $(RESULTS)/sram_slew.log; exit 1)
	grep '^sram slew:' $(RESULTS)/sram_slew.log

# Copies of the flow's SRAM views with the input limit at 0.05 ns, which the
# layout's 0.10 ns and slower pins break, must fail the report on those pins.
sram-slew-broken: $(RESULTS)/route.odb $(RESULTS)/route_typical.spef
	rm -rf build/checks/sram-slew-broken
	mkdir -p build/checks/sram-slew-broken
	for lib in $(KIT_DIR)/*.lib; do \
	    sed 's/max_transition : 0\.15;/max_transition : 0.05;/' $$lib > build/checks/sram-slew-broken/$$(basename $$lib); \
	    grep -q 'max_transition : 0\.05;' build/checks/sram-slew-broken/$$(basename $$lib) \
	        || { echo "sram-slew-broken: no 0.15 ns limit in $$lib"; exit 1; }; \
	done
	if KIT_DIR=build/checks/sram-slew-broken $(ROUTER) -log build/checks/sram-slew-broken/sram_slew.log \
	    flow/sram_slew_report.tcl > /dev/null 2>&1; then \
	    echo "sram-slew-broken: the 0.05 ns limit passed"; exit 1; \
	fi
	grep -q '^sram slew: slow    [1-9][0-9]* pins over their own limit$$' build/checks/sram-slew-broken/sram_slew.log \
	    && grep -q 'sram slew: [1-9][0-9]* SRAM input pins over their own limit' build/checks/sram-slew-broken/sram_slew.log \
	    || { echo "sram-slew-broken: not the expected failure"; grep '^sram slew:' build/checks/sram-slew-broken/sram_slew.log; exit 1; }
	grep 'pins over their own limit' build/checks/sram-slew-broken/sram_slew.log
	@echo "sram-slew-broken: the 0.05 ns limit fails as expected"

# floorplan and scan targets on the final layout
.PHONY: layout-check
layout-check: $(RESULTS)/final.def
	CHECK_DEF=$(RESULTS)/final.def $(ROUTER) -log $(RESULTS)/check_final.log flow/check_layout.tcl > /dev/null 2>&1 \
	    || { grep '^check:' $(RESULTS)/check_final.log; exit 1; }
	grep '^check:' $(RESULTS)/check_final.log

# CI: the placed design in both sign-off modes, the floorplan and scan
# targets, then equivalence with the RTL
flow-ci: flow-checks equivalence

.PHONY: flow-checks
flow-checks: $(RESULTS)/placed.odb
	for mode in func shift; do \
	    CHECK_MODE=$$mode $(ROUTER) -log $(RESULTS)/check_$$mode.log flow/check_placed.tcl > /dev/null 2>&1 \
	        || { grep '^check:' $(RESULTS)/check_$$mode.log; exit 1; }; \
	done
	CHECK_DEF=$(RESULTS)/placed.def $(ROUTER) -log $(RESULTS)/check_layout.log flow/check_layout.tcl > /dev/null 2>&1 \
	    || { grep '^check:' $(RESULTS)/check_layout.log; exit 1; }
	grep -h '^check:' $(RESULTS)/check_func.log $(RESULTS)/check_shift.log $(RESULTS)/check_layout.log
