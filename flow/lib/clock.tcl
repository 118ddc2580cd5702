# core_clk trunk
# The root (clkbuf_16) stands at the pin in the south channel and drives the
# met4 rise through the A2 to A3 gap to the centerline of the band. There a
# pair of first-level buffers each drives one met5 branch, west and east, to
# the second-level buffers, from which the tree builder starts. Trunk nets
# take double width and spacing. No trunk driver may carry over 0.3 pF, so
# each segment stays under 0.5 ns of slew at the slow corner.

proc create_trunk_rule {} {
    create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
}

# Clock pins that the net reaches, with their places in microns.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list [$iterm getInst] [[$iterm getMTerm] getName] [microns $x] [microns $y]]
    }
    return $sinks
}

proc pin_names {sinks} {
    lmap sink $sinks { format "%s/%s" [[lindex $sink 0] getName] [lindex $sink 1] }
}

# Builds the trunk of one clock and returns the nets that the tree builder
# is to take over: one for each second-level buffer.
#   root_y: height of the root in the channel; center_y: the band's centerline
#   groups: second-level buffers on each branch
proc build_trunk {clock root_y center_y groups} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set net [$bterm getNet]
    set pin_x [microns [lindex [$bterm getFirstPinLocation] 1]]
    set sinks [clock_sinks $net]

    # root and rise, on met4
    set root [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] \
        -location [list $pin_x $root_y] -buffer_name ${clock}_root -net_name ${clock}_rise]]
    set rise [[$root findITerm X] getNet]
    set_net_routing -layers met4 [$rise getName]
    assign_ndr -ndr clock_trunk -net [$rise getName]

    set leaves {}
    foreach side {west east} {
        set members [lmap sink $sinks {
            if {([lindex $sink 2] < $pin_x) != ($side eq "west")} continue
            set sink
        }]
        if {![llength $members]} continue

        # first level and branch, on met5
        set first [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -load_pins [pin_names $members] -location [list $pin_x $center_y] \
            -buffer_name ${clock}_$side -net_name ${clock}_${side}_branch]]
        set branch [[$first findITerm X] getNet]
        set_net_routing -layers met5 [$branch getName]
        assign_ndr -ndr clock_trunk -net [$branch getName]

        # second level, each in the middle of its share of the sinks
        set members [lsort -real -index 2 $members]
        for {set group 0} {$group < $groups} {incr group} {
            set share [lrange $members [expr {$group * [llength $members] / $groups}] \
                [expr {($group + 1) * [llength $members] / $groups - 1}]]
            if {![llength $share]} continue
            set xs [lmap sink $share { lindex $sink 2 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set second [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -load_pins [pin_names $share] -location [list $x $center_y] \
                -buffer_name ${clock}_${side}_$group -net_name ${clock}_${side}_leaf]]
            lappend leaves [[[$second findITerm X] getNet] getName]
        }
    }
    return $leaves
}

# The routing layers let clocks reach met5 for the trunks alone: every other
# clock net, as the tree builder leaves it, stays on met1 to met4.
proc keep_clock_leaves_low {trunk_nets} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} continue
        set_net_routing -layers met1-met4 [$net getName]
    }
}
