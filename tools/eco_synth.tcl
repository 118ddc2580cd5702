# ECO_TOP, ECO_FILES, ECO_OUT and THREADS come from flow/eco.mk.

set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $env(ECO_OUT)
set_thread_count $env(THREADS)
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# spare kinds
# A metal-only change has only the spares' cells. The flops map onto the
# spares' scan flops, whose scan pins stay on their chains.
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use {
    sky130_fd_sc_hd__nand2_1
    sky130_fd_sc_hd__nor2_1
    sky130_fd_sc_hd__o21ai_1
    sky130_fd_sc_hd__a22oi_1
    sky130_fd_sc_hd__inv_1
    sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__dfxtp_1
    sky130_fd_sc_hd__dfrtp_1
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

read_rtl -top $env(ECO_TOP) {*}$env(ECO_FILES)
synthesize
report_cell_usage > $env(ECO_OUT)/cells.txt
write_netlist $env(ECO_OUT)/$env(ECO_TOP).v
