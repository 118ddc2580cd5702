# Sourced by every stage after it has set design_input, the synthesized
# netlist or the database of the stage before. A bare file name is taken
# from the results folder, which FLOW_RESULTS can move.

set top lamp_detector
set results build/$top
if {[info exists ::env(FLOW_RESULTS)]} { set results $::env(FLOW_RESULTS) }
if {[file dirname $design_input] eq "."} { set design_input $results/$design_input }
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# timing views
# The SRAMs have a typical view only. It serves both corners, and the SDC
# derates it by the typical view's margin.
# A timing view is written with its own corner alone, since with both
# loaded the fast view would take the slow clock-to-output delays.
set cell_libs [dict create \
    slow $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corners {slow fast}
if {[info exists view_corner]} { set corners [list $view_corner] }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/${master}_TT_1p8V_25C.lib
    }
}

# design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $kit/$master.lef
    }
    read_verilog $design_input
    link_design $top
}

# constraints
if {![info exists sdc_mode]} { set sdc_mode flow }
read_sdc constraints/$top.sdc

# wires
source $platform/setRC.tcl
if {[file extension $design_input] eq ".odb"} {
    set_routing_layers -signal met1-met4 -clock met1-met5
}

set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# the router's own commands, such as the layers of a single net
if {[info exists ::env(ROUTER_HOOKS)]} { source $::env(ROUTER_HOOKS) }

