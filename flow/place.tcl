set design_input floorplan.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

# port buffers
# Each input that switches gets a buffer at its pin, so that the sensor bus
# does not load the capture register's data pins with the port's wire.
# Clock ports and the test ports held by case analysis are left out.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2

# global placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
# The placer's own repair added about 4,700 buffers at an overflow of 0.34,
# before the cells had spread, and those buffers stayed. The netlist is left
# alone there, so that repair after placement sees the final wires.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -random_seed 1

# scan chains
# SCAN_CHAINS shares the eight chains among the clocks, in the order of the
# scan ports, as the SDC times those ports.
stitch_scan_chains $::env(SCAN_CHAINS)

# scan enable tree
# Left to the repair, the enable's 10,522 loads got 19 levels of small
# inverters and buffers (856 cells). A planned tree has buf_8 leaves of up
# to 48 pins within 200 um, and buf_16 above, of up to 12 within 1,200 um
# and then 12 at any distance.
set enable_levels {
    {48 200.0 sky130_fd_sc_hd__buf_8}
    {12 1200.0 sky130_fd_sc_hd__buf_16}
    {12 1e6 sky130_fd_sc_hd__buf_16}
}
puts "scan: [build_enable_tree $enable_levels] enable buffers"

# repair
# Setup is met once the repair has buffered, by 0.046 ns at release 1.0.
# Sizing all cells together then took 6,701 of them, 1,695 of those the
# new buffers, to 1.3 ns of slack for 15,900 um2. The setup repair is kept
# to the paths that fail, as at the tree stage.
estimate_parasitics -placement
repair_design
repair_failing_setup
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -min -digits 3
foreach clock {core_clk sns_clk} {
    report_checks -path_delay max -path_group $clock -corner slow -digits 3 -fields {slew cap fanout}
}
report_design_area

write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $results/placed.v
