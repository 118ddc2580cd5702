# TOP, RTL_FILES, RTL_INCLUDES, SYNTH_OUT, KIT_DIR and THREADS come from
# tools/tools.mk.

set top $env(TOP)
set out $env(SYNTH_OUT)
set kit $env(KIT_DIR)
set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $out
set_thread_count $env(THREADS)

# libraries, slow corner first, then the srams
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
} {
    read_liberty $kit/${master}_TT_1p8V_25C.lib
    read_lef $kit/$master.lef
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef

# dont use
# Scan flops are left to the swap after the floorplan, which needs a plain
# flop with a scan twin in every place. Enable flops would swap to sedfxtp,
# which is 0.4 ns slower than a mux in front of sdfxtp.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dly*
    sky130_fd_sc_hd__clkdly*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers
# Every register of the RTL keeps its own flop and polarity, so that the
# register-by-register proofs and the scan chains see the same names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# design
set includes {}
foreach folder $env(RTL_INCLUDES) { lappend includes -include $folder }
read_rtl -top $top {*}$includes {*}$env(RTL_FILES)
set sdc_mode flow
read_sdc -read_dir /opt/signoff constraints/$top.sdc

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
