CHECKS_DIR = build/checks
SCAN_NETLIST ?= build/$(TOP)/placed.v
CELL_MODELS = $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SRAM_MODELS = $(sort $(wildcard tb/models/*.v))
# the SRAM models count their writes in the testbench's package
SRAM_PACKAGE = tb/lamp_bench_pkg.sv
XCHECK_STIM ?= tests/cases/basic/stim.hex

# The broken chain is chain 4, cut before its 700th flop.
SCAN_CUT = 4 700

.PHONY: scan-sim scan-sim-broken xcheck xcheck-broken

# scan shift through every chain of the netlist
scan-sim: $(SCAN_NETLIST)
	rm -rf $(CHECKS_DIR)/scan
	mkdir -p $(CHECKS_DIR)/scan
	tclsh tests/scan/chains.tcl lengths $(SCAN_NETLIST) $(CHECKS_DIR)/scan/chains.txt
	printf '%s\n' tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) > $(CHECKS_DIR)/scan/files.f
	$(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/scan/files.f --top scan_shift_tb --seed 1 \
	    +chains=$(CHECKS_DIR)/scan/chains.txt > $(CHECKS_DIR)/scan/sim.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/sim.log; exit 1; }
	grep '^scan' $(CHECKS_DIR)/scan/sim.log
	grep -q '^scan shift PASSED' $(CHECKS_DIR)/scan/sim.log

# The same run on a copy with one link cut must fail on that chain alone.
# The lengths come from the intact netlist.
scan-sim-broken: $(SCAN_NETLIST)
	rm -rf $(CHECKS_DIR)/scan-broken
	mkdir -p $(CHECKS_DIR)/scan-broken
	tclsh tests/scan/chains.tcl lengths $(SCAN_NETLIST) $(CHECKS_DIR)/scan-broken/chains.txt > /dev/null
	tclsh tests/scan/chains.tcl cut $(SCAN_NETLIST) $(SCAN_CUT) $(CHECKS_DIR)/scan-broken/cut.v
	printf '%s\n' tests/scan/scan_shift_tb.sv $(CHECKS_DIR)/scan-broken/cut.v $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) > $(CHECKS_DIR)/scan-broken/files.f
	if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/scan-broken/files.f --top scan_shift_tb --seed 1 \
	    +chains=$(CHECKS_DIR)/scan-broken/chains.txt > $(CHECKS_DIR)/scan-broken/sim.log 2>&1; then \
	    echo "scan-sim-broken: the cut chain passed"; exit 1; \
	fi
	grep -q 'scan shift FAILED: 1 of 8 chains' $(CHECKS_DIR)/scan-broken/sim.log \
	    && grep -q '^scan: chain $(word 1,$(SCAN_CUT)), .* [1-9][0-9]* wrong$$' $(CHECKS_DIR)/scan-broken/sim.log \
	    || { echo "scan-sim-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/scan-broken/sim.log; exit 1; }
	grep '^scan: chain $(word 1,$(SCAN_CUT)),' $(CHECKS_DIR)/scan-broken/sim.log
	@echo "scan-sim-broken: the cut chain fails as expected"

# four-state run of the RTL from power-up through one frame
xcheck:
	rm -rf $(CHECKS_DIR)/xcheck
	mkdir -p $(CHECKS_DIR)/xcheck
	printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/files.f
	$(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/xcheck/files.f --top xcheck_tb --seed 1 \
	    +stim=$(XCHECK_STIM) > $(CHECKS_DIR)/xcheck/sim.log 2>&1 || { tail -20 $(CHECKS_DIR)/xcheck/sim.log; exit 1; }
	grep '^xcheck' $(CHECKS_DIR)/xcheck/sim.log
	grep -q '^xcheck PASSED' $(CHECKS_DIR)/xcheck/sim.log

# The same run with desc_valid's reset lost must fail on desc_valid.
xcheck-broken:
	rm -rf $(CHECKS_DIR)/xcheck-broken
	mkdir -p $(CHECKS_DIR)/xcheck-broken
	tclsh tests/xcheck/drop_valid_reset.tcl $(CHECKS_DIR)/xcheck-broken/descriptor_output.sv
	printf '%s\n' $(patsubst rtl/descriptor_output.sv,$(CHECKS_DIR)/xcheck-broken/descriptor_output.sv,$(RTL_FILES)) \
	    $(CELL_MODELS) $(SRAM_PACKAGE) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck-broken/files.f
	if $(SIMULATE) $(SIMULATE_CELLS) $(SIMULATE_THREADS) -f $(CHECKS_DIR)/xcheck-broken/files.f --top xcheck_tb --seed 1 \
	    +stim=$(XCHECK_STIM) > $(CHECKS_DIR)/xcheck-broken/sim.log 2>&1; then \
	    echo "xcheck-broken: the lost reset passed"; exit 1; \
	fi
	grep 'xcheck: unknown at .* desc_valid' $(CHECKS_DIR)/xcheck-broken/sim.log \
	    || { echo "xcheck-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/xcheck-broken/sim.log; exit 1; }
	@echo "xcheck-broken: the lost reset fails as expected"

# Spare cells of a database against the plan of its place stage: each
# group's kinds and place, ties, fixed places and kept cells, and for each
# unit the distance from its registers to the nearest spare of each kind
# and the spares within reach. SPARE_DB checks another database; CI checks
# the placed one, make signoff the final one. SPARE_USED names the list of
# spares that a metal-only change used: those are checked as connected, the
# others as free, the reach is counted on the free ones too, and the chains
# must keep the lengths of the start layout's netlist, which the place stage
# wrote beside the plan.
SPARE_DB ?= $(RESULTS)/placed.odb
SPARE_PLAN = $(RESULTS)/spare_plan.txt
SPARE_USED ?=
SPARE_START_NETLIST ?= $(dir $(SPARE_PLAN))placed.v
SPARE_LOG = $(CHECKS_DIR)/spares/$(notdir $(basename $(SPARE_DB)))$(if $(SPARE_USED),_used).log
.PHONY: spare-report spare-report-broken spare-report-broken-used
spare-report: $(SPARE_DB)
	mkdir -p $(CHECKS_DIR)/spares
	$(if $(SPARE_USED),tclsh tests/scan/chains.tcl lengths $(SPARE_START_NETLIST) $(CHECKS_DIR)/spares/chains.txt > /dev/null)
	SPARE_DB=$(SPARE_DB) SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$(SPARE_USED) SPARE_CHAINS=$(CHECKS_DIR)/spares/chains.txt \
	    $(ROUTER) -log $(SPARE_LOG) flow/spare_report.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^spares:' $(SPARE_LOG) || tail -20 $(SPARE_LOG); exit $$status

# Copies of the database with one spare of the first group moved by a site,
# resized, untied or removed must each fail on that spare alone.
spare-report-broken: $(SPARE_DB)
	rm -rf $(CHECKS_DIR)/spares-broken
	mkdir -p $(CHECKS_DIR)/spares-broken
	$(if $(SPARE_USED),tclsh tests/scan/chains.tcl lengths $(SPARE_START_NETLIST) $(CHECKS_DIR)/spares-broken/chains.txt > /dev/null)
	for fault in moved resized untied missing; do \
	    copy=$(CHECKS_DIR)/spares-broken/$$fault.odb; \
	    log=$(CHECKS_DIR)/spares-broken/$$fault.log; \
	    SPARE_FAULT=$$fault SPARE_SOURCE=$(SPARE_DB) SPARE_COPY=$$copy $(ROUTER) \
	        -log $(CHECKS_DIR)/spares-broken/make_$$fault.log tests/cases/make_bad_spares.tcl > /dev/null 2>&1 \
	        || { tail -20 $(CHECKS_DIR)/spares-broken/make_$$fault.log; exit 1; }; \
	    SPARE_DB=$$copy SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$(SPARE_USED) SPARE_CHAINS=$(CHECKS_DIR)/spares-broken/chains.txt \
	        $(ROUTER) -log $$log flow/spare_report.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    rm -f $$copy; \
	    if [ $$status -eq 0 ]; then echo "spare-report-broken: the $$fault spare passed"; exit 1; fi; \
	    case $$fault in \
	        moved) expected='spare_g00_inv0 stands at (.*) [RM][0X], planned (.*) [RM][0X]' ;; \
	        resized) expected='spare_g00_nand20 is sky130_fd_sc_hd__nand2_2, planned sky130_fd_sc_hd__nand2_1' ;; \
	        untied) expected='spare_g00_nor20/B is not tied (open)' ;; \
	        missing) expected='spare_g00_inv1 is missing' ;; \
	    esac; \
	    grep "^spares: FAIL $$expected\$$" $$log && [ $$(grep -c '^spares: FAIL' $$log) -eq 1 ] \
	        || { echo "spare-report-broken: not the expected failure for $$fault"; grep '^spares: FAIL' $$log || tail -20 $$log; exit 1; }; \
	done
	@echo "spare-report-broken: each faulty spare fails as expected"

# With a list of used spares (SPARE_USED, or none), a listed spare whose
# inputs are all still on its tie, and a copy of the database with a free
# inverter's output on a logic cell's input, must each fail, and on that
# spare alone.
spare-report-broken-used: $(SPARE_DB)
	rm -rf $(CHECKS_DIR)/spares-broken-used
	mkdir -p $(CHECKS_DIR)/spares-broken-used
	tclsh tests/scan/chains.tcl lengths $(SPARE_START_NETLIST) $(CHECKS_DIR)/spares-broken-used/chains.txt > /dev/null
	folder=$(CHECKS_DIR)/spares-broken-used; \
	for fault in tied loaded; do \
	    SPARE_FAULT=$$fault SPARE_SOURCE=$(SPARE_DB) SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$(SPARE_USED) \
	        SPARE_COPY=$$folder/$$fault.odb SPARE_LIST_COPY=$$folder/$$fault.txt $(ROUTER) \
	        -log $$folder/make_$$fault.log tests/cases/make_bad_used.tcl > /dev/null 2>&1 \
	        || { tail -20 $$folder/make_$$fault.log; exit 1; }; \
	    spare=$$(sed -n "s/^bad used spares: $$fault //p" $$folder/make_$$fault.log); \
	    test -n "$$spare" || { echo "spare-report-broken-used: no $$fault spare made"; exit 1; }; \
	    case $$fault in \
	        tied) database=$(SPARE_DB); expected="$$spare is used, but every input is still tied" ;; \
	        loaded) database=$$folder/$$fault.odb; expected="$$spare/Y is not open: it drives $${spare}_loaded" ;; \
	    esac; \
	    SPARE_DB=$$database SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$$folder/$$fault.txt SPARE_CHAINS=$$folder/chains.txt \
	        $(ROUTER) -log $$folder/$$fault.log flow/spare_report.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    rm -f $$folder/$$fault.odb; \
	    if [ $$status -eq 0 ]; then echo "spare-report-broken-used: the $$fault spare passed"; exit 1; fi; \
	    grep "^spares: FAIL $$expected\$$" $$folder/$$fault.log \
	        && ! grep '^spares: FAIL' $$folder/$$fault.log | grep -v "^spares: FAIL $$spare[/ ]" \
	        || { echo "spare-report-broken-used: not the expected failure for $$fault"; \
	             grep '^spares: FAIL' $$folder/$$fault.log || tail -20 $$folder/$$fault.log; exit 1; }; \
	done
	@echo "spare-report-broken-used: each faulty spare fails as expected"

# The GDS of a metal-only change against the GDS of the layout it started
# from, layer by layer: the layers that differ are the masks to order, and a
# difference on a layer that the plan keeps (GDS_KEPT) fails.
GDS_BASE ?= build/$(TOP)/final.gds
GDS_ECO ?= build/$(TOP)_eco/final.gds
GDS_KEPT ?= li1 met4 via3 met5 via4
.PHONY: gds-layers gds-layers-broken
gds-layers: $(GDS_BASE) $(GDS_ECO)
	mkdir -p $(CHECKS_DIR)/gds-layers
	python3 flow/gds_layers.py $(GDS_BASE) $(GDS_ECO) --kept $(GDS_KEPT) > $(CHECKS_DIR)/gds-layers/gds_layers.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/gds-layers/gds_layers.log; exit $$status

# A copy of the base GDS with one met4 wire of the top moved by 1 um must
# fail on met4 alone.
gds-layers-broken: $(GDS_BASE)
	rm -rf $(CHECKS_DIR)/gds-layers-broken
	mkdir -p $(CHECKS_DIR)/gds-layers-broken
	python3 tests/cases/move_gds_shape.py $(GDS_BASE) $(CHECKS_DIR)/gds-layers-broken/moved.gds
	python3 flow/gds_layers.py $(GDS_BASE) $(CHECKS_DIR)/gds-layers-broken/moved.gds --kept $(GDS_KEPT) \
	    > $(CHECKS_DIR)/gds-layers-broken/gds_layers.log 2>&1; \
	    status=$$?; \
	    rm -f $(CHECKS_DIR)/gds-layers-broken/moved.gds; \
	    if [ $$status -eq 0 ]; then echo "gds-layers-broken: the moved wire passed"; exit 1; fi; \
	    grep -x 'gds layers: mask list: met4' $(CHECKS_DIR)/gds-layers-broken/gds_layers.log \
	        && grep '^gds layers: FAIL met4 ' $(CHECKS_DIR)/gds-layers-broken/gds_layers.log \
	        && [ $$(grep -c '^gds layers: FAIL' $(CHECKS_DIR)/gds-layers-broken/gds_layers.log) -eq 1 ] \
	        || { echo "gds-layers-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/gds-layers-broken/gds_layers.log; exit 1; }
	@echo "gds-layers-broken: the moved wire fails on met4 as expected"
