ifndef SYNTH
include tools/tools.mk
endif

RESULTS = build/$(TOP)
KIT_FILES = $(foreach master,sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
              $(KIT_DIR)/$(master).lef $(KIT_DIR)/$(master)_TT_1p8V_25C.lib)
FLOW_LIB = $(wildcard flow/lib/*.tcl)
# chains per clock, in the order of the scan ports; core_chains in the SDC
# times their ports alike
SCAN_CHAINS = core_clk 6 sns_clk 2
export KIT_DIR SYNTH_NETLIST FLOORPLAN_CORE SCAN_CHAINS

.PHONY: kit synth floorplan place flow-ci

kit: $(KIT_FILES)
$(KIT_FILES) &: flow/prepare_kit.tcl
	tclsh flow/prepare_kit.tcl $(KIT_DIR)

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) constraints/$(TOP).sdc tools/synth.tcl $(KIT_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

floorplan: $(RESULTS)/floorplan.odb
$(RESULTS)/floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_LIB)
	$(ROUTER) -log $(RESULTS)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/floorplan.log; exit 1)

place: $(RESULTS)/placed.odb
$(RESULTS)/placed.odb: $(RESULTS)/floorplan.odb flow/place.tcl $(FLOW_LIB)
	$(ROUTER) -log $(RESULTS)/place.log flow/place.tcl > /dev/null 2>&1 || (tail -20 $(RESULTS)/place.log; exit 1)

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
