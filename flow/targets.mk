CHECKS_DIR ?= build/checks
SDC_NETLIST ?= $(SYNTH_NETLIST)
CLOCK_DB ?= $(RESULTS)/route.odb

.PHONY: sdc-check sdc-check-broken clock-report clock-report-broken clock-report-broken-sram clock-report-broken-copy clock-report-broken-slew layout-check-broken
sdc-check sdc-check-broken clock-report clock-report-broken clock-report-broken-sram clock-report-broken-copy clock-report-broken-slew: THREADS = 4

# derates, uncertainty, transition limits and periods as the timer holds
# them, in both sign-off modes
sdc-check: $(SDC_NETLIST)
	rm -rf $(CHECKS_DIR)/sdc
	mkdir -p $(CHECKS_DIR)/sdc
	status=0; \
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode SDC_NETLIST=$(SDC_NETLIST) $(ROUTER) -log $(CHECKS_DIR)/sdc/$$mode.log \
	        flow/check_sdc.tcl > /dev/null 2>&1 || status=1; \
	    grep '^sdc:' $(CHECKS_DIR)/sdc/$$mode.log || tail -20 $(CHECKS_DIR)/sdc/$$mode.log; \
	done; \
	exit $$status

# A copy of the constraints without the aging derate must fail on the late
# cell derate alone.
sdc-check-broken: $(SDC_NETLIST)
	rm -rf $(CHECKS_DIR)/sdc-broken
	mkdir -p $(CHECKS_DIR)/sdc-broken
	sed 's/-late 1\.092 -cell_delay$$/-late 1.05 -cell_delay/' constraints/$(TOP).sdc > $(CHECKS_DIR)/sdc-broken/bad_aging.sdc
	grep -q -- '-late 1.05 -cell_delay$$' $(CHECKS_DIR)/sdc-broken/bad_aging.sdc \
	    || { echo "sdc-check-broken: no aging derate found to remove"; exit 1; }
	if SIGNOFF_MODE=func SDC_NETLIST=$(SDC_NETLIST) SDC_FILE=$(CHECKS_DIR)/sdc-broken/bad_aging.sdc \
	    $(ROUTER) -log $(CHECKS_DIR)/sdc-broken/func.log flow/check_sdc.tcl > /dev/null 2>&1; then \
	    echo "sdc-check-broken: the constraints without aging passed"; exit 1; \
	fi
	grep -q '^sdc: func late cell derate 1\.0500, .* MISS$$' $(CHECKS_DIR)/sdc-broken/func.log \
	    && test $$(grep -c 'MISS$$\|not read' $(CHECKS_DIR)/sdc-broken/func.log) -eq 1 \
	    || { echo "sdc-check-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/sdc-broken/func.log; exit 1; }
	grep 'MISS$$' $(CHECKS_DIR)/sdc-broken/func.log
	@echo "sdc-check-broken: the constraints without aging fail as expected"

# insertion and skew of each clock, the SRAM clock pins and the sensor
# capture register, once with each corner's parasitics
clock-report: $(CLOCK_DB)
	rm -rf $(CHECKS_DIR)/clock
	mkdir -p $(CHECKS_DIR)/clock
	status=0; \
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) $(ROUTER) -log $(CHECKS_DIR)/clock/$$corner.log \
	        flow/clock_report.tcl > /dev/null 2>&1 || status=1; \
	    grep '^clock:' $(CHECKS_DIR)/clock/$$corner.log || tail -20 $(CHECKS_DIR)/clock/$$corner.log; \
	done; \
	exit $$status

# A copy of the database with a delay cell in front of one capture flop must
# fail on the capture register's insertion. The copy keeps the parasitics of
# the intact database, and the new net has none.
clock-report-broken: $(CLOCK_DB)
	rm -rf $(CHECKS_DIR)/clock-broken
	mkdir -p $(CHECKS_DIR)/clock-broken
	CLOCK_SOURCE=$(CLOCK_DB) CLOCK_COPY=$(CHECKS_DIR)/clock-broken/bad_clock.odb $(ROUTER) \
	    -log $(CHECKS_DIR)/clock-broken/make_bad_clock.log tests/cases/make_bad_clock.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock-broken/make_bad_clock.log; exit 1; }
	if CLOCK_CORNER=slow CLOCK_DB=$(CHECKS_DIR)/clock-broken/bad_clock.odb CLOCK_SPEF=$(basename $(CLOCK_DB))_slow.spef \
	    $(ROUTER) -log $(CHECKS_DIR)/clock-broken/slow.log flow/clock_report.tcl > /dev/null 2>&1; then \
	    echo "clock-report-broken: the delayed capture flop passed"; exit 1; \
	fi
	rm -f $(CHECKS_DIR)/clock-broken/bad_clock.odb
	grep '^clock: FAIL capture register insertion .* exceeds 1\.0 ns at the slow corner$$' $(CHECKS_DIR)/clock-broken/slow.log \
	    || { echo "clock-report-broken: not the expected failure"; tail -20 $(CHECKS_DIR)/clock-broken/slow.log; exit 1; }
	@echo "clock-report-broken: the delayed capture flop fails as expected"

# A copy of the database in which one SRAM's clock pin hangs on two buffers
# of its own must fail on the SRAM rule alone.
clock-report-broken-sram: $(CLOCK_DB)
	rm -rf $(CHECKS_DIR)/clock-broken-sram
	mkdir -p $(CHECKS_DIR)/clock-broken-sram
	CLOCK_SOURCE=$(CLOCK_DB) CLOCK_COPY=$(CHECKS_DIR)/clock-broken-sram/bad_sram_clock.odb $(ROUTER) \
	    -log $(CHECKS_DIR)/clock-broken-sram/make_bad_sram_clock.log tests/cases/make_bad_sram_clock.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock-broken-sram/make_bad_sram_clock.log; exit 1; }
	if CLOCK_CORNER=slow CLOCK_DB=$(CHECKS_DIR)/clock-broken-sram/bad_sram_clock.odb CLOCK_SPEF=$(basename $(CLOCK_DB))_slow.spef \
	    $(ROUTER) -log $(CHECKS_DIR)/clock-broken-sram/slow.log flow/clock_report.tcl > /dev/null 2>&1; then \
	    echo "clock-report-broken-sram: the SRAM on a tree of its own passed"; exit 1; \
	fi
	rm -f $(CHECKS_DIR)/clock-broken-sram/bad_sram_clock.odb
	grep -q '^clock: FAIL .*/clk0 shares no buffer of the tree with registers$$' $(CHECKS_DIR)/clock-broken-sram/slow.log \
	    && test $$(grep -c '^clock: FAIL' $(CHECKS_DIR)/clock-broken-sram/slow.log) -eq 1 \
	    || { echo "clock-report-broken-sram: not the expected failure"; tail -20 $(CHECKS_DIR)/clock-broken-sram/slow.log; exit 1; }
	grep '^clock: FAIL' $(CHECKS_DIR)/clock-broken-sram/slow.log
	@echo "clock-report-broken-sram: the SRAM on a tree of its own fails as expected"

# A copy of the database in which one leaf buffer of core_clk is a
# clkbuf_1 must fail on the slew of its clock pins at the slow corner, and on
# nothing else.
clock-report-broken-slew: $(CLOCK_DB)
	rm -rf $(CHECKS_DIR)/clock-broken-slew
	mkdir -p $(CHECKS_DIR)/clock-broken-slew
	CLOCK_SOURCE=$(CLOCK_DB) CLOCK_COPY=$(CHECKS_DIR)/clock-broken-slew/bad_clock_slew.odb $(ROUTER) \
	    -log $(CHECKS_DIR)/clock-broken-slew/make_bad_clock_slew.log tests/cases/make_bad_clock_slew.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock-broken-slew/make_bad_clock_slew.log; exit 1; }
	if CLOCK_CORNER=slow CLOCK_DB=$(CHECKS_DIR)/clock-broken-slew/bad_clock_slew.odb CLOCK_SPEF=$(basename $(CLOCK_DB))_slow.spef \
	    $(ROUTER) -log $(CHECKS_DIR)/clock-broken-slew/slow.log flow/clock_report.tcl > /dev/null 2>&1; then \
	    echo "clock-report-broken-slew: the weak leaf buffer passed"; exit 1; \
	fi
	rm -f $(CHECKS_DIR)/clock-broken-slew/bad_clock_slew.odb
	grep -q '^clock: FAIL clock path slew [0-9.]* ns at .*/CLK over 0\.50 ns at the slow corner$$' $(CHECKS_DIR)/clock-broken-slew/slow.log \
	    && test $$(grep '^clock: FAIL' $(CHECKS_DIR)/clock-broken-slew/slow.log | grep -c -v '^clock: FAIL clock path slew \|^clock: FAIL [0-9]* more clock pins over the slew limit') -eq 0 \
	    || { echo "clock-report-broken-slew: not the expected failure"; tail -20 $(CHECKS_DIR)/clock-broken-slew/slow.log; exit 1; }
	grep '^clock: FAIL' $(CHECKS_DIR)/clock-broken-slew/slow.log
	@echo "clock-report-broken-slew: the weak leaf buffer fails as expected"

# A copy of the database with two delay cells in front of one lamp box
# gate must fail on the lamp set copy's unshared clock path and on its
# launch and capture clocks at the fast corner, and on nothing else.
clock-report-broken-copy: $(CLOCK_DB)
	rm -rf $(CHECKS_DIR)/clock-broken-copy
	mkdir -p $(CHECKS_DIR)/clock-broken-copy
	CLOCK_SOURCE=$(CLOCK_DB) CLOCK_COPY=$(CHECKS_DIR)/clock-broken-copy/bad_copy_clock.odb $(ROUTER) \
	    -log $(CHECKS_DIR)/clock-broken-copy/make_bad_copy_clock.log tests/targets/make_bad_copy_clock.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock-broken-copy/make_bad_copy_clock.log; exit 1; }
	if CLOCK_CORNER=fast CLOCK_DB=$(CHECKS_DIR)/clock-broken-copy/bad_copy_clock.odb CLOCK_SPEF=$(basename $(CLOCK_DB))_fast.spef \
	    $(ROUTER) -log $(CHECKS_DIR)/clock-broken-copy/fast.log flow/clock_report.tcl > /dev/null 2>&1; then \
	    echo "clock-report-broken-copy: the delayed lamp box gate passed"; exit 1; \
	fi
	rm -f $(CHECKS_DIR)/clock-broken-copy/bad_copy_clock.odb
	grep -q '^clock: FAIL lamp set copy unshared clock path .* exceeds 0\.50 ns at the fast corner$$' $(CHECKS_DIR)/clock-broken-copy/fast.log \
	    && grep -q '^clock: FAIL lamp set copy launch and capture .* apart, over 0\.05 ns at the fast corner$$' $(CHECKS_DIR)/clock-broken-copy/fast.log \
	    && test $$(grep -c '^clock: FAIL' $(CHECKS_DIR)/clock-broken-copy/fast.log) -eq 2 \
	    || { echo "clock-report-broken-copy: not the expected failure"; tail -20 $(CHECKS_DIR)/clock-broken-copy/fast.log; exit 1; }
	grep '^clock: FAIL' $(CHECKS_DIR)/clock-broken-copy/fast.log
	@echo "clock-report-broken-copy: the delayed lamp box gate fails as expected"

# A copy of the layout with one flop moved from the end of a shortest
# core_clk chain to the end of a longest one must fail on the chain balance
# alone. Chains within one flop then differ by three.
layout-check-broken: $(RESULTS)/final.odb
	rm -rf $(CHECKS_DIR)/layout-broken
	mkdir -p $(CHECKS_DIR)/layout-broken
	CHAIN_SOURCE=$(RESULTS)/final.odb CHAIN_COPY=$(CHECKS_DIR)/layout-broken/bad_chains.def $(ROUTER) \
	    -log $(CHECKS_DIR)/layout-broken/make_bad_chains.log tests/cases/make_bad_chains.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/layout-broken/make_bad_chains.log; exit 1; }
	if CHECK_DEF=$(CHECKS_DIR)/layout-broken/bad_chains.def $(ROUTER) -log $(CHECKS_DIR)/layout-broken/check.log \
	    flow/check_layout.tcl > /dev/null 2>&1; then \
	    echo "layout-check-broken: the unbalanced chains passed"; exit 1; \
	fi
	rm -f $(CHECKS_DIR)/layout-broken/bad_chains.def
	grep -Eq '^check: chains on core_clk differ by [2-9] flops$$' $(CHECKS_DIR)/layout-broken/check.log \
	    && grep -q 'check: 1 misses in ' $(CHECKS_DIR)/layout-broken/check.log \
	    || { echo "layout-check-broken: not the expected failure"; grep '^check:' $(CHECKS_DIR)/layout-broken/check.log; exit 1; }
	grep '^check: chains on' $(CHECKS_DIR)/layout-broken/check.log
	@echo "layout-check-broken: the unbalanced chains fail as expected"

# Each hand-off view read back in a fresh session: the abstract against the
# netlist and the layout, each timing view alone and around a wrapper (the
# slow one against the flat routed design, the fast one against the slow
# one), and each mode's constraints on the netlist.
.PHONY: views-check views-check-broken
VIEWS_SESSIONS = lef flat_slow liberty_slow liberty_fast sdc_func sdc_shift netlist_final
views-check: $(VIEWS) $(RESULTS)/final.v $(RESULTS)/final.def
	rm -rf $(CHECKS_DIR)/views
	mkdir -p $(CHECKS_DIR)/views
	status=0; \
	for session in $(VIEWS_SESSIONS); do \
	    case $$session in \
	        liberty_slow) compare=$(CHECKS_DIR)/views/flat_slow.txt ;; \
	        liberty_fast) compare=$(CHECKS_DIR)/views/liberty_slow.txt ;; \
	        *) compare= ;; \
	    esac; \
	    log=$(CHECKS_DIR)/views/$$session.log; \
	    env VIEWS_CHECK=$${session%_*} VIEWS_CORNER=$${session#*_} VIEWS_MODE=$${session#*_} \
	        VIEWS_FIGURES=$(CHECKS_DIR)/views/$$session.txt VIEWS_WORK=$(CHECKS_DIR)/views \
	        $${compare:+VIEWS_COMPARE=$$compare} $(ROUTER) -log $$log flow/views_check.tcl > /dev/null 2>&1 || status=1; \
	    grep '^views:' $$log; \
	    grep -q '^views: the .* check passes$$\|misses in the .* check$$' $$log || { status=1; tail -5 $$log; }; \
	done; \
	echo "views: not read back here: final.gds (sign-off streams and checks it), route_typical.spef and route_fast.spef"; \
	exit $$status

# Faulty copies of the views must each fail on their fault alone: a LEF
# without a signal pin, one with a met2 obstruction in the keep-out, one
# without its VDD pins, a Liberty without a pin, constraints that name a
# port the netlist lacks, and a netlist whose pix_lamp[1] buffer hangs on
# the pix_lamp[0] port net again.
views-check-broken: $(VIEWS) $(RESULTS)/final.v $(RESULTS)/final.def
	rm -rf $(CHECKS_DIR)/views-broken
	mkdir -p $(CHECKS_DIR)/views-broken
	python3 tests/cases/make_bad_views.py $(RESULTS) $(CHECKS_DIR)/views-broken
	for fault in lef_pin lef_keepout lef_supply liberty_pin sdc_port netlist_shared; do \
	    copies=$(CHECKS_DIR)/views-broken; \
	    case $$fault in \
	        lef_pin) setting="VIEWS_CHECK=lef VIEWS_LEF=$$copies/no_pin.lef"; \
	            expected='LEF signal pins differ from the netlist.s ports: the LEF lacks pix_valid' ;; \
	        lef_keepout) setting="VIEWS_CHECK=lef VIEWS_LEF=$$copies/keepout_met2.lef"; \
	            expected='LEF met2 obstructions cover 100\.0 um2 of the keep-out' ;; \
	        lef_supply) setting="VIEWS_CHECK=lef VIEWS_LEF=$$copies/no_vdd.lef"; \
	            expected='LEF has no VDD pin' ;; \
	        liberty_pin) setting="VIEWS_CHECK=liberty VIEWS_CORNER=slow VIEWS_LIBERTY=$$copies/no_pin_slow.lib"; \
	            expected='slow Liberty pins differ from the netlist.s ports: the Liberty lacks pix_valid' ;; \
	        sdc_port) setting="VIEWS_CHECK=sdc VIEWS_MODE=func VIEWS_SDC=$$copies/extra_port_func.sdc"; \
	            expected="func SDC: \[WARNING STA-0366\] port 'pix_spare' not found\..*" ;; \
	        netlist_shared) setting="VIEWS_CHECK=netlist VIEWS_NETLIST=$$copies/shared_port.v"; \
	            expected='netlist output pix_lamp\[0\] shares its net with .*/A' ;; \
	    esac; \
	    log=$$copies/$$fault.log; \
	    if env $$setting VIEWS_WORK=$$copies $(ROUTER) -log $$log flow/views_check.tcl > /dev/null 2>&1; then \
	        echo "views-check-broken: the $$fault copy passed"; exit 1; \
	    fi; \
	    grep "^views: FAIL $$expected$$" $$log && test $$(grep -c '^views: FAIL' $$log) -eq 1 \
	        || { echo "views-check-broken: not the expected failure for $$fault"; grep '^views:' $$log || tail -20 $$log; exit 1; }; \
	done
	@echo "views-check-broken: each faulty view fails as expected"
