THREADS ?= 8
TOP ?= lamp_detector
KIT_DIR ?= build/kit

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]] or []))' $(1))
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(call design_field,files)
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(call design_field,inc)
endif

# synthesis
SYNTH_DIR ?= build/$(TOP)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH = TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
        RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
        gatesyn tools/synth.tcl

# place and route; $(ROUTER) -log LOG SCRIPT runs one stage, with the
# router's own commands in ROUTER_HOOKS
ROUTER = laypnr -no_init -threads $(THREADS) -exit
ROUTER_HOOKS = tools/router_hooks.tcl
export ROUTER_HOOKS

# simulation; SIMULATE -f list.f --top tb --seed N
SIMULATE = poppy sim
SIMULATE_THREADS = --threads 3 --build-threads 3
# The kit's cell models run in their functional views. Flops and latches get
# one step of clock-to-q, so that data never races a gated clock.
SIMULATE_CELLS = -DFUNCTIONAL -DUNIT_DELAY=\#1
# The testbench's probes of names inside the RTL, for runs on the RTL alone.
SIMULATE_PROBES = -DRTL_PROBES

# equivalence
EQUIV_DIR ?= build/$(TOP)/equiv
EQUIV = eqcheck
REFERENCE = gatesyn ref

# equivalence of the placed netlist with the RTL
# The check runs in functional mode, with scan_en held at 0 and scan_out,
# which the RTL ties low, taken off both designs. The checker refuses linked
# paths, so the job runs in the real build folder with its inputs one folder
# below.
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(foreach master,sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
               $(KIT_DIR)/$(master)_TT_1p8V_25C.lib)

.PHONY: equivalence
equivalence: build/$(TOP)/placed.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(TOP) $(EQUIV_LIBS:%=--lib %) $(RTL_INCLUDES:%=-I %) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v $(ROUTER) -log $(EQUIV_DIR)/netlist.log flow/equivalence_netlist.tcl > /dev/null 2>&1
	cd $(EQUIV_DIR) && { \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(TOP)'"; \
	    echo "verilog_design2_top: '$(TOP)'"; \
	    echo "liberty_files: [$$(for lib in $(abspath $(EQUIV_LIBS)); do printf "'%s', " $$(readlink -f $$lib); done | sed 's/, $$//')]"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "mode: settled"; \
	    echo "clock: ['core_clk', 'sns_clk']"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "control_rule: off"; \
	    echo "hints: ['$$(readlink -f $(abspath $(SYNTH_DIR))/stages)']"; \
	    echo "budget_wall_s: 1800"; \
	    echo "threads: $(THREADS)"; \
	    echo "report_json: 'report.json'"; \
	} > job.yaml && cd $$(pwd -P) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || (tail -5 eqcheck.out; exit 1)
	tail -1 $(EQUIV_DIR)/eqcheck.out

# every tool the build and the checks call
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator tclsh python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the logic of a metal-only change on the spare kinds alone:
# $(call ECO_SYNTH,top,files,folder)
ECO_SYNTH = ECO_TOP=$(1) ECO_FILES="$(2)" ECO_OUT=$(3) THREADS=$(THREADS) gatesyn tools/eco_synth.tcl
