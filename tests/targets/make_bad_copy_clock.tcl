# A copy of a routed database with two delay cells in front of the clock
# pin of one lamp box gate, which lengthens the lamp set copy's unshared
# clock path at the fast corner past its bound, so that the clock report
# must fail on it. CLOCK_SOURCE names the routed database and CLOCK_COPY
# the copy.

set design_input $::env(CLOCK_SOURCE)
set sdc_mode func
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

set gates [lsort [lmap inst [clock_gates] {
    if {![string match *.u_box_gate.u_cell* [$inst getName]]} continue
    $inst getName
}]]
if {![llength $gates]} { error "bad copy clock: no lamp box gate" }
set gate [[ord::get_db_block] findInst [lindex $gates 0]]
lassign [$gate getLocation] x y

set cell sky130_fd_sc_hd__dlygate4sd3_1
foreach stage {0 1} {
    insert_buffer -buffer_cell $cell -load_pins [list [[$gate findITerm CLK] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name bad_copy_delay$stage -net_name bad_copy_delay$stage
}
puts "bad copy clock: two $cell in front of [$gate getName]/CLK"
write_db $::env(CLOCK_COPY)
