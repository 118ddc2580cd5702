# The placed netlist for the equivalence check, without the scan outputs,
# which the RTL ties low and the stitch rewires.
read_db build/lamp_detector/placed.odb
source flow/lib/query.tcl
set block [ord::get_db_block]
foreach name [port_names scan_out*] {
    odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(EQUIV_NETLIST)
