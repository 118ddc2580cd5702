set design_input placed.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The spare flops leave the clock until the tree stands, so that the
# builder's clusters follow the logic's registers alone. A spare group away
# from them had pulled a leaf 0.59 ns late, and four descriptor port
# registers with it. A cell kept from optimization refuses new connections,
# so the flops are freed here and kept again once they hang on the tree.
set spare_flop_names [spare_flops]
foreach name $spare_flop_names {
    unset_dont_touch $name
    [[[ord::get_db_block] findInst $name] findITerm CLK] disconnect
}

# band between the sram rows
set south_top 0.0
set north_bottom 1e9
dict for {row entries} $sram_plan {
    foreach {role master orientation} $entries {
        set box [[find_sram $role $master] getBBox]
        if {$row eq "south"} {
            set south_top [expr {max($south_top, [microns [$box yMax]])}]
        } else {
            set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
        }
    }
}
set band_center [expr {($south_top + $north_bottom) / 2}]

# trunks
# The sns_clk capture register is found before the buffers go in, since
# the new root would hide it from the port.
set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
set capture_pins [capture_clock_pins sns_clk [get_ports $sensor_inputs]]
puts "cts: sns_clk capture register of [llength $capture_pins] flops"
gather_capture_register $capture_pins 100.0
detailed_placement

# clock gates
# The lamp set's gate and the lamp boxes' gate are copied in pairs over
# both registers, since the boxes load from the set flop to flop. Every
# other gate moves to its registers, or is copied for each group of them.
set set_gate [find_one_inst *.u_set_gate.u_cell]
set box_gate [find_one_inst *.u_box_gate.u_cell]
set gate_pairs [place_paired_gates $set_gate $box_gate 256 300.0]
puts "cts: [place_clock_gates 2000 1200.0 [concat {*}$gate_pairs]] clock gate copies"
detailed_placement

# One second-level buffer a side lets the tree builder balance all of that
# side's registers, gated or not, in one tree.
create_trunk_rule
set core_leaves [build_core_trunk core_clk 20.0 $band_center 1]
set sensor_main [build_sensor_trunk sns_clk $capture_pins]
set gated_nets [gated_clock_nets 150.0]
set inverted_nets [inverted_clock_nets]
puts "cts: [llength $inverted_nets] inverted clock nets to clock gates"
detailed_placement
foreach buffer [trunk_buffers {core_clk sns_clk}] {
    $buffer setPlacementStatus FIRM
}

# trees below the trunks, behind every clock gate too
# The trees behind the gates are built first, so that the trees above see
# their delay and balance against it. A slew of 0.2 ns at the slow corner
# keeps the register clock pins under sign-off's 150 ps at the typical one,
# and 0.25 ns of skew within a tree keeps the port registers within 300 ps
# of the mean arrival.
# The list holds buf_16 beside the clock buffers, as at the sensor trunk,
# because the builder sizes the cells that drive the registers from it, and
# it switches about 40 ps sooner than clkbuf_16 at the slow corner. With the
# other buffers and inverters barred from the builder, the core tree came
# 0.3 to 0.5 ns later and setup slack 0.3 to 0.7 ns smaller.
# A gate or inverter that drives its tree at over 0.37 ns at the slow
# corner by placement's estimate gets a buffer, and a tree net that drives
# buffers alone at over 0.34 ns is split, before the trees above are built,
# so that they balance against the new stage. With both bounds at 0.3 ns,
# 10 gates got a buffer and 16 nets were split, and the hold repair behind
# the changed branches added 259 buffers and took the cell area 90 um2 over
# its goal; the bounds now take the nets that were slow when routed.
set tree_options {-apply_ndr none -max_skew 0.25 -max_slew 0.2
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16}}
foreach tree_nets [list $gated_nets $inverted_nets] {
    clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
    set strengthened [strengthen_tree_roots $tree_nets 0.37]
    foreach driver $strengthened {
        puts "cts: $driver drives its tree through a buffer"
    }
    set split [split_slow_tree_nets $tree_nets 0.34]
    puts "cts: [llength $split] nets of the trees split"
    if {[llength $strengthened] || [llength $split]} { detailed_placement }
}
clock_tree_synthesis -clk_nets [concat $core_leaves $sensor_main] {*}$tree_options
puts "cts: [join_paired_gates $gate_pairs] paired clock gates joined on one leaf"
foreach clock {core_clk sns_clk} {
    puts "cts: [join_register_branches $clock] SRAM leaf buffers of $clock moved onto register branches"
}
puts "cts: [join_nearest_register_leaf core_clk $spare_flop_names] spare flops joined the leaf of the nearest register"
puts "cts: [llength [size_slow_clock_drivers {core_clk sns_clk} 0.35]] clock tree cells sized up for slew"
puts "cts: [keep_clock_nets_low {core_clk sns_clk}] clock nets held to met1-met4"
foreach name $spare_flop_names { set_dont_touch $name }

# the trunks stay as built
foreach clock {core_clk sns_clk} {
    foreach {net role} [trunk_nets $clock] {
        set_dont_touch [$net getName]
    }
}
foreach buffer [trunk_buffers {core_clk sns_clk}] {
    set_dont_touch [$buffer getName]
}

# timing against the built tree
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
estimate_parasitics -placement
report_stage_timing

# repair
# Hold is repaired at both corners with 0.1 ns in hand, and slew with 10%,
# for the difference between these estimates and the routed wires. Without
# the slew margin a FIFO entry's data pin reached 1.002 ns at global route.
# Setup is met here, but with hold ends failing the repair resized every
# cell and added 1,558 buffers on paths that met. It is kept to the paths
# that fail.
repair_failing_paths -setup -hold -hold_margin 0.1
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_stage_timing
if {[capture_insertion [get_ports $sensor_inputs]] > 1.0} {
    write_db $results/cts_failed.odb
    error "cts: the capture register's clock arrives later than 1.0 ns"
}

write_db $results/cts.odb
write_def $results/cts.def
