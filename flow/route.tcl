set design_input cts.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/trunks.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global route
# The trial routes' congestion map showed met1 to met4 at 10% to 18% use,
# with the only overflow at the mouth of the gap between A3 and B2, where
# the south pins' wires rise into the band on the vertical layers. A cut of
# 0.2 on every layer overflowed there by 10 tracks and 0.1 by up to one, so
# met2 and met4 keep more of their tracks than met1, which pin access fills.
# With the descriptor queue's gated clocks crossing the gap as well, a cut
# of 0.05 on met2 and met4 left the gap's mouth one track over, so the
# vertical layers keep all their tracks. With the summary's replaced count
# in the RTL, 0.15 on met1 left one edge in the band one track over, before
# repair and after it, which 0.1 clears.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0

# Under their rule of double width and spacing the global router took the
# met5 branches to met3, met5 asked for or not. The trunks are therefore
# routed globally under the default rule, and get theirs back only before
# detailed routing, after antenna repair, which routes the nets it touches
# again.
set trunks {}
foreach clock {core_clk sns_clk} {
    foreach {net role} [trunk_nets $clock] {
        lappend trunks $net
        $net setNonDefaultRule NULL
    }
}
set congestion_report $results/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report

# The router writes the congestion report only where edges overflow.
proc congestion_overflow {report} {
    set overflow 0
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:(\d+)} $line -> tracks]} {
                incr overflow $tracks
                incr edges
            }
        }
        close $channel
        if {!$edges} { error "route: $report holds no congestion figure" }
    }
    return $overflow
}
set overflow [congestion_overflow $congestion_report]
puts "route: global route overflow $overflow tracks"
if {$overflow} { error "route: global route overflows by $overflow tracks" }

# repair at global route
# The tree stage repairs on placement estimates. The global routes' wires
# can take some of its 0.1 ns hold margin away and push a weak driver's
# slew past 1.0 ns after extraction, so both are repaired again on them,
# with the cells legalized and their nets routed anew. The slew keeps 15%
# in hand: with 10% a 66 um net from an a221oi_1 reached 1.005 ns at the
# slow corner in sign-off's extraction.
estimate_parasitics -global_routing
report_stage_timing
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [congestion_overflow $congestion_report]
puts "route: global route overflow $overflow tracks after repair"

# The incremental route takes up only the repaired nets and those around
# its congestion. On layouts with spare cells it left one gcell edge at the
# mouth of the A3 to B2 gap one track over, where a route of all nets
# found room, so an overflow here gets a route of all nets. The router
# writes the markers of an earlier route into the report of a route that
# stores none, so they go first.
if {$overflow} {
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
    }
    file delete $congestion_report
    global_route -congestion_report_file $congestion_report
    set overflow [congestion_overflow $congestion_report]
    puts "route: global route overflow $overflow tracks after a route of all nets"
}
if {$overflow} { error "route: global route overflows by $overflow tracks after repair" }
estimate_parasitics -global_routing

# timing at global route
# Detailed routing starts only with timing near met.
report_stage_timing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -0.1 || $hold_slack < -0.05} {
    error [format "route: timing at global route is not near met (setup %.3f ns, hold %.3f ns)" $setup_slack $hold_slack]
}

# antennas
# The sram pins carry gate area from the kit copies, so nets into them
# are repaired like any other.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# detailed route
# The router's result depends on its thread count, which is therefore
# pinned.
foreach net $trunks { assign_ndr -ndr clock_trunk -net [$net getName] }
set_thread_count 8
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# clearance beside the trunks
global_route -start_incremental
set crowding [reserve_trunk_clearance]
puts "route: [llength $::trunk_blockages] blockages beside the trunks, [llength $crowding] nets routed again: $crowding"
foreach name $crowding {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
}
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -verbose 1
release_trunk_clearance
check_trunk_clearance route

# fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

set violations [route_violations $results/route_drc.rpt]
set antennas [check_antennas]
puts "route: $violations violations left by the router, $antennas antenna violations"
if {$violations || $antennas} { error "route: $violations routing and $antennas antenna violations" }

write_db $results/detailed.odb
