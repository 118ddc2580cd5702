set design_input floorplan.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl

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
# PLACE_SEED draws another placement, for a check of how a result varies
# with it; the layout is built with seed 1.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set seed 1
if {[info exists ::env(PLACE_SEED)]} { set seed $::env(PLACE_SEED) }
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -random_seed $seed

# spare cells
# Groups of spare gates and scan flops for metal-only changes, planned on
# the global placement and fixed on free sites (Specification of
# lamp_detector, section Spare cells). The stitch puts their flops into the
# core_clk chains. The plan beside the database is what the spare report
# holds every later database to.
set spare_groups [place_spares $results/spare_plan.txt]
puts "spares: [llength $spare_groups] groups of [llength [spare_group_cells g]] cells each"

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
foreach name [spare_flops] { set_dont_touch $name }

# drivers sized ahead of buffering
# Synthesis chose most drivers before placement made their nets long, and
# the repair buffers a net over its slew or load limit around its weak
# driver. Each such driver first tries the stronger cells of its own family,
# smallest first and up to the area of a buf_4 more, and keeps the first
# that clears its net. On the release 1.0 netlist this sized 631 drivers and
# left the repair 2,011 buffers to place instead of 2,430, for 1,400 um2
# less.
proc limit_violations {args} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators {*}$args }
    regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report
}
estimate_parasitics -placement
set drivers [dict create]
foreach {line pin_name} [limit_violations] {
    set net [get_property [sta::find_pin $pin_name] net]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_property $pin instance]] [get_full_name $net]
    }
}
set buffer_area [get_property [lindex [get_lib_cells sky130_fd_sc_hd__buf_4] 0] area]
set sized 0
dict for {inst_name net_name} $drivers {
    if {[string match spare_* $inst_name]} continue
    if {![llength [limit_violations -net $net_name]]} continue
    set cell [get_property [get_cells $inst_name] liberty_cell]
    if {![regexp {^(.+)_(\d+)$} [get_name $cell] -> family drive]} continue
    set stronger {}
    foreach other [sta::find_equiv_cells $cell] {
        if {[regexp {^(.+)_(\d+)$} [get_name $other] -> other_family other_drive]
            && $other_family eq $family && $other_drive > $drive
            && [get_property $other area] <= [get_property $cell area] + $buffer_area} {
            lappend stronger [list $other_drive [get_name $other]]
        }
    }
    set cleared 0
    foreach candidate [lsort -integer -index 0 $stronger] {
        replace_cell $inst_name [lindex $candidate 1]
        set cleared [expr {![llength [limit_violations -net $net_name]]}]
        if {$cleared} break
    }
    if {$cleared} {
        incr sized
    } elseif {[llength $stronger]} {
        replace_cell $inst_name [get_name $cell]
    }
}
puts "place: $sized drivers sized ahead of buffering"

# repair
# Setup is met once the repair has buffered, by 0.046 ns at release 1.0.
# Sizing all cells together then took 6,701 of them, 1,695 of those the
# new buffers, to 1.3 ns of slack for 15,900 um2. The setup repair is kept
# to the paths that fail, as at the tree stage, and a margin under zero ends
# it before its finish, which gives slack away. At release 1.5, with a
# margin of zero, six cells mended the one end that failed by 0.289 ns, and
# the finish then resized 5,648 more for 22,000 um2. With -0.5 ns two cells
# mend it, and the tree stage repairs on the built clocks.
repair_design
repair_failing_paths -setup -setup_margin -0.5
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
