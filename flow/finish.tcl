set design_input route.odb
source flow/lib/setup.tcl

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $results/final.v
