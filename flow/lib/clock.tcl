# Each clock has a trunk from its root buffer through the first buffer
# level, on met4 and met5 at double width and spacing. No trunk driver may
# carry over 0.3 pF, so each trunk net stays under 0.5 ns of slew at the
# slow corner. The tree builder works only below the first level.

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

proc center_of {sinks} {
    set xs [lmap sink $sinks { lindex $sink 2 }]
    set ys [lmap sink $sinks { lindex $sink 3 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# A clock buffer in front of the given sinks, at a fixed place. With layers
# given, its output net is a trunk net.
proc clock_buffer {sinks location name {layers ""} {cell sky130_fd_sc_hd__clkbuf_16}} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
        -load_pins [pin_names $sinks] -location $location -buffer_name $name -net_name $name]]
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    if {$layers ne ""} {
        route_net_on_layers [$net getName] $layers
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    return $inst
}

proc output_net {inst} {
    set pin [lindex [repeater_output [[$inst getMaster] getName]] 0]
    if {$pin eq ""} { set pin X }
    [$inst findITerm $pin] getNet
}

# The port net into the root takes the trunk's layers and rule, because the
# clock reaches the root through it.
proc port_net_as_trunk {clock layers} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    route_net_on_layers [$net getName] $layers
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# core_clk: the root stands at the pin in the south channel and drives the
# met4 rise through the gap between A2 and A3 to the band's centerline.
# There a pair of first-level buffers each drives one met5 branch, west and
# east, to the second-level buffers, each in the middle of its share of the
# sinks. Returns the second-level nets, for the tree builder.
proc build_core_trunk {clock root_y center_y groups} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set pin_x [microns [lindex [$bterm getFirstPinLocation] 1]]
    set sinks [clock_sinks [$bterm getNet]]

    clock_buffer $sinks [list $pin_x $root_y] ${clock}_root met4
    port_net_as_trunk $clock met4

    set leaves {}
    foreach side {west east} offset {-6.0 6.0} {
        set members [lmap sink $sinks {
            if {([lindex $sink 2] < $pin_x) != ($side eq "west")} continue
            set sink
        }]
        if {![llength $members]} continue
        set first [clock_buffer $members [list [expr {$pin_x + $offset}] $center_y] ${clock}_$side met5]

        set members [lsort -real -index 2 $members]
        for {set group 0} {$group < $groups} {incr group} {
            set share [lrange $members [expr {$group * [llength $members] / $groups}] \
                [expr {($group + 1) * [llength $members] / $groups - 1}]]
            if {![llength $share]} continue
            set x [lindex [center_of $share] 0]
            lappend leaves [output_net [clock_buffer $share [list $x $center_y] ${clock}_${side}_$group]]
        }
    }
    return $leaves
}

# Sinks cut in halves along the longer side of their box, until no group
# holds more than count sinks or spans more than span microns (width plus
# height).
proc split_sinks {sinks count span} {
    set xs [lmap sink $sinks { lindex $sink 2 }]
    set ys [lmap sink $sinks { lindex $sink 3 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $count && $width + $height <= $span} { return [list $sinks] }
    set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
           [split_sinks [lrange $sorted $half end] $count $span]
}

# sns_clk: the root and the first level stand at the west pin. The capture
# register's flops are taken in groups, each behind a buffer of its own,
# which the first-level buffers feed, a few each. No tree is built there,
# so that the register's clock arrives early and the inputs' minimum delay
# holds hold. One more first-level buffer drives a branch to a second-level
# buffer amid the rest of the domain, whose net is returned for the tree
# builder. These stages use buf_16, which at the slow corner switches about
# 40 ps sooner than clkbuf_16, because three of them must fit in 1.0 ns.
proc build_sensor_trunk {clock capture_pins} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    lassign [$bterm getFirstPinLocation] found x y
    set pin_x [expr {max([microns $x], [microns [[[ord::get_db_block] getCoreArea] xMin]]) + 5.0}]
    set pin_y [microns $y]
    set sinks [clock_sinks [$bterm getNet]]
    set capture {}
    set rest {}
    foreach sink $sinks {
        if {[format "%s/%s" [[lindex $sink 0] getName] [lindex $sink 1]] in $capture_pins} {
            lappend capture $sink
        } else {
            lappend rest $sink
        }
    }
    if {![llength $capture]} { error "clock: no capture register on $clock" }

    set cell sky130_fd_sc_hd__buf_16
    clock_buffer $sinks [list $pin_x $pin_y] ${clock}_root met4-met5 $cell
    port_net_as_trunk $clock met4-met5
    set feeds {}
    foreach share [split_sinks $capture 26 250.0] {
        set location [center_of $share]
        set leaf [clock_buffer $share $location ${clock}_capture_leaf "" $cell]
        lappend feeds [list $leaf A {*}$location]
    }
    set offset 10.0
    foreach share [split_sinks $feeds 4 400.0] {
        clock_buffer $share [list [expr {$pin_x + $offset}] $pin_y] ${clock}_capture met4-met5 $cell
        set offset [expr {$offset + 10.0}]
    }
    set location [center_of $rest]
    set second [clock_buffer $rest $location ${clock}_main_0]
    clock_buffer [list [list $second A {*}$location]] [list [expr {$pin_x + $offset}] $pin_y] ${clock}_main met4-met5 $cell
    output_net $second
}

# Clock pins of the flops whose data pins the input ports reach first.
proc input_register_pins {inputs} {
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} { lappend pins $clock_pin }
    }
    return $pins
}

# Of those, the flops clocked straight from the port, the capture register,
# by their database names.
proc capture_clock_pins {clock inputs} {
    set clock_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set names {}
    foreach pin [input_register_pins $inputs] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $clock_net} continue
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort -unique $names
}

# Capture flops that the placer put far into the band move back to the
# west edge, at their own height, so that their clock buffers stay near the
# pins. Detailed placement then finds them sites.
proc gather_capture_register {capture_pins reach} {
    set block [ord::get_db_block]
    set edge [[$block getCoreArea] xMin]
    set moved 0
    foreach name $capture_pins {
        set inst [[$block findITerm $name] getInst]
        lassign [$inst getLocation] x y
        if {$x - $edge <= [dbu $reach]} continue
        $inst setLocation [expr {$edge + [dbu 10.0]}] $y
        incr moved
    }
    puts "clock: $moved capture flops moved to the west edge"
}

# The latest clock arrival at the registers behind the inputs, which is at
# the slow corner.
proc capture_insertion {inputs} {
    set latest 0.0
    foreach pin [input_register_pins $inputs] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "clock: capture register insertion %.3f ns" $latest]
    return $latest
}

# The nets behind the clock gates, for the tree builder. A gate that
# stands far from the middle of its registers would drive the long wire to
# the tree's first buffer itself and break the clock slew limit, so it gets
# a buffer of its own beside it, whose net goes to the builder instead.
proc gated_clock_nets {reach} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks [clock_sinks $net]
        lassign [center_of $sinks] x y
        lassign [$inst getLocation] gate_x gate_y
        set distance [expr {abs($x - [microns $gate_x]) + abs($y - [microns $gate_y])}]
        if {$distance > $reach} {
            set buffer [clock_buffer $sinks [list [microns $gate_x] [microns $gate_y]] clock_gate_drive]
            puts [format "clock: %s stands %.0f um from its registers, buffered" [$inst getName] $distance]
            set net [output_net $buffer]
        }
        lappend nets [$net getName]
    }
    return $nets
}

# The tree builder sizes only its own cells. A clock gate or a clock
# inverter at the top of a tree stays as it is, and the builder may hang the
# leaf buffers on it directly: the lamp box gate's copy 8 drove six leaves at
# 0.571 ns and the FIFO entries' clock inverter fourteen at 0.510 ns at the
# slow corner of the routed layout, over the 0.5 ns that the constraints set
# on clock paths. Where such a net's slew at its loads exceeds the given
# limit at the slow corner, by placement's estimate, a clkbuf_16 beside the
# driver takes its loads. Returns the drivers so buffered.
proc strengthen_tree_roots {nets limit} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set strengthened {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock: no net $name to strengthen" }
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} continue
        set master [[$driver getMaster] getName]
        if {![string match *dlclkp* $master] && ![string match *__clkinv_* $master]} continue
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
        if {$slew <= $limit} continue
        lassign [$driver getLocation] x y
        clock_buffer [clock_sinks $net] [list [microns $x] [microns $y]] clock_root_drive
        puts [format "clock: %s drives its tree at %.3f ns at the slow corner, buffered" [$driver getName] $slew]
        lappend strengthened [$driver getName]
    }
    unset_propagated_clock [all_clocks]
    return $strengthened
}

# The builder aims its slew at the register clock pins, and a net of the
# tree that drives only buffers may still be slow: the FIFO entries' root
# buffers each drove nine to eleven leaves over 800 to 1,000 um of wire at
# 0.44 to 0.48 ns at the slow corner. Each such net below the given roots
# whose slew at its loads exceeds the limit, by placement's estimate, has
# its loads split in two halves along the longer side of their box, each
# behind a clkbuf_16 at its middle. Returns the nets so split.
proc split_slow_tree_nets {roots limit} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set queue {}
    foreach name $roots {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock: no net $name to split" }
        lappend queue $net
    }
    set slow {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers [buffer_loads $net]
        foreach buffer $buffers {
            set out [output_net $buffer]
            if {$out ne "NULL"} { lappend queue $out }
        }
        set loads [clock_sinks $net]
        if {[llength $loads] < 4 || [llength $buffers] != [llength $loads]} continue
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
        if {$slew > $limit} { lappend slow [list $net $slew] }
    }
    set split {}
    foreach entry $slow {
        lassign $entry net slew
        set loads [clock_sinks $net]
        set xs [lmap sink $loads { lindex $sink 2 }]
        set ys [lmap sink $loads { lindex $sink 3 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $loads]
        set half [expr {[llength $sorted] / 2}]
        foreach group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
            clock_buffer $group [center_of $group] clock_split
        }
        puts [format "clock: %s drives %d buffers at %.3f ns at the slow corner, split in two" \
            [$net getName] [llength $loads] $slew]
        lappend split [$net getName]
    }
    unset_propagated_clock [all_clocks]
    return $split
}

# Nets of clock inverters that drive clock gates, for the tree builder,
# which would otherwise leave the inverter to drive every gate itself.
proc inverted_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *__clkinv_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}

# The buffers that a net drives, passing by antenna diodes and the like.
proc buffer_loads {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[llength [repeater_output [[$inst getMaster] getName]]]} { lappend buffers $inst }
    }
    return $buffers
}

# Root and first-level buffers of the clocks.
proc trunk_buffers {clocks} {
    set buffers {}
    foreach clock $clocks {
        foreach {net role} [trunk_nets $clock] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend buffers [$iterm getInst] }
            }
        }
    }
    return $buffers
}

# Nets of a clock under the trunk rule, found from its port: the port net
# into the root (the port), the root's output (the rise) and each
# first-level output (the branches), as {net role} pairs.
proc trunk_nets {clock} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock: no net at port $clock" }
    set roots [buffer_loads [$bterm getNet]]
    if {[llength $roots] != 1} { error "clock: $clock drives [llength $roots] buffers, not one root" }
    set rise [output_net [lindex $roots 0]]
    set found [list [$bterm getNet] port $rise rise]
    foreach first [buffer_loads $rise] {
        lappend found [output_net $first] branch
    }
    return $found
}

# Every net of a clock's tree, from the port through repeaters and clock
# gates.
proc clock_tree_nets {clock} {
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[llength [set repeater [repeater_output $master]]]} {
                lappend queue [[$inst findITerm [lindex $repeater 0]] getNet]
            }
        }
    }
    dict values $nets
}

# Clock nets other than the trunks stay on met1 to met4, without the trunk
# rule, which a net split by a new buffer takes over.
# Once every tree stands, a buffer or inverter of a tree, below the trunks,
# whose net reaches over the given slew at the slow corner by placement's
# estimate takes the strongest cell of its kind. One layout hung an SRAM
# clock pin alone on a clkbuf_4 leaf 556 um away, at 0.47 ns routed.
# Returns the instances so sized.
proc size_slow_clock_drivers {clocks limit} {
    set trunks {}
    foreach clock $clocks {
        foreach {net role} [trunk_nets $clock] { lappend trunks [$net getName] }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set slow {}
    foreach clock $clocks {
        foreach net [clock_tree_nets $clock] {
            if {[$net getName] in $trunks} continue
            set driver [net_driver_inst $net]
            if {$driver eq "NULL"} continue
            set master [[$driver getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|buf|clkinv))_(\d+)$} $master -> kind size] || $size >= 16} continue
            set slew 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
            }
            if {$slew > $limit} { lappend slow [list $driver ${kind}_16 $slew] }
        }
    }
    set sized {}
    foreach entry $slow {
        lassign $entry driver cell slew
        set old [[$driver getMaster] getName]
        replace_cell [$driver getName] $cell
        puts [format "clock: %s (%s) drives its net at %.3f ns at the slow corner, now %s" \
            [$driver getName] $old $slew $cell]
        lappend sized [$driver getName]
    }
    unset_propagated_clock [all_clocks]
    return $sized
}

proc keep_clock_nets_low {clocks} {
    set trunks {}
    foreach clock $clocks {
        foreach {net role} [trunk_nets $clock] { lappend trunks [$net getName] }
    }
    set count 0
    foreach clock $clocks {
        foreach net [clock_tree_nets $clock] {
            if {[$net getName] in $trunks} continue
            route_net_on_layers [$net getName] met1-met4
            $net setNonDefaultRule NULL
            incr count
        }
    }
    return $count
}

# SRAM clock pins on register branches
# The tree builder can give SRAM clock pins that stand together a leaf and
# a branch of their own, which then follow no register. Such a leaf buffer
# moves onto the branch net that feeds the nearest register leaf of its
# ungated tree, and the buffers left without loads go.
proc register_leaf_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *dlclkp* [$master getName]]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} { incr count }
    }
    return $count
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc shares_register_branch {net} {
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![llength [repeater_output [[$driver getMaster] getName]]]} { return 0 }
    foreach buffer [buffer_loads [[$driver findITerm A] getNet]] {
        if {[register_leaf_count [output_net $buffer]]} { return 1 }
    }
    return 0
}

# Leaf buffers of a clock's ungated tree that clock registers, with their
# places.
proc register_leaf_buffers {clock} {
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach buffer [buffer_loads $net] {
            set out [output_net $buffer]
            if {$out eq "NULL"} continue
            if {[register_leaf_count $out]} {
                lassign [$buffer getLocation] x y
                lappend leaves [list $buffer [microns $x] [microns $y]]
            }
            lappend queue $out
        }
    }
    return $leaves
}

proc remove_empty_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![llength [repeater_output [[$driver getMaster] getName]]]} return
        set parent [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $parent
    }
}

proc join_register_branches {clock {reach 300.0}} {
    set leaves [register_leaf_buffers $clock]
    if {![llength $leaves]} { error "clock: $clock has no register leaf" }
    set tree [lmap net [clock_tree_nets $clock] { $net getName }]
    set srams [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set moved 0
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getName] ni $tree} continue
            if {[register_leaf_count $net] || [shares_register_branch $net]} continue
            set leaf [net_driver_inst $net]
            if {$leaf eq "NULL" || ![llength [repeater_output [[$leaf getMaster] getName]]]} {
                error "clock: [$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer"
            }
            lassign [$leaf getLocation] x y
            set x [microns $x]
            set y [microns $y]
            set nearest [lindex [lsort -real -index 0 [lmap entry $leaves {
                list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
            }]] 0]
            set branch [[[lindex $nearest 1] findITerm A] getNet]
            set input [$leaf findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $branch
            remove_empty_buffers $old

            # A leaf far from every register leaf would load the branch with
            # all of the long wire and slow the branch's edges, so it moves
            # halfway towards the register leaf and drives half the wire.
            if {[lindex $nearest 0] > $reach} {
                lassign [[lindex $nearest 1] getLocation] branch_x branch_y
                $leaf setLocation [expr {($branch_x + [dbu $x]) / 2}] [expr {($branch_y + [dbu $y]) / 2}]
            }
            puts [format "clock: %s/%s, leaf %s joins branch %s, %.0f um from its register leaf" \
                [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] [$branch getName] [lindex $nearest 0]]
            incr moved
        }
    }
    return $moved
}

# Flops that the tree builder did not see take the clock from the leaf
# buffer of the clock's ungated tree nearest to each.
# Each spare flop joins the leaf of the nearest register clock pin within
# 40 um whose leaf has room, so that its wire starts beside the leaf's own,
# and a leaf takes at most two spare flops. A spare flop with no such pin
# gets a clkbuf_4 of its own beside it, shared with its group, on the branch
# net that feeds the leaf of its nearest register. Joined to the nearest buffer, one leaf took
# four spare flops 100 to 140 um beyond its registers and reached 151.8 ps at
# the typical corner after routing, against sign-off's 150 ps; joined to a
# register 111 um away, a clkbuf_8 leaf reached 159.8 ps.
proc join_nearest_register_leaf {clock names} {
    set leaves [register_leaf_buffers $clock]
    if {![llength $leaves]} { error "clock: $clock has no register leaf" }
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set sinks {}
    foreach entry $leaves {
        set buffer [lindex $entry 0]
        foreach iterm [[output_net $buffer] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [microns $x] [microns $y] $buffer]
        }
    }
    set taken [dict create]
    set own {}
    set own_count 0
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        set ranked [lsort -real -index 0 [lmap sink $sinks {
            list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] [lindex $sink 2]
        }]]
        set chosen ""
        foreach entry $ranked {
            if {[lindex $entry 0] > 40.0} break
            set buffer [lindex $entry 1]
            if {[dict exists $taken $buffer] && [dict get $taken $buffer] >= 2} continue
            set chosen $buffer
            break
        }
        if {$chosen eq ""} {
            set shared ""
            foreach entry $own {
                lassign $entry own_x own_y own_net
                if {abs($own_x - $x) + abs($own_y - $y) <= 20.0} { set shared $own_net; break }
            }
            if {$shared eq ""} {
                set branch [[[lindex $ranked 0 1] findITerm A] getNet]
                set spare_buffer [odb::dbInst_create $block $buffer_master clkbuf_spare_${own_count}_$clock]
                $spare_buffer setLocation [dbu $x] [dbu $y]
                $spare_buffer setPlacementStatus PLACED
                [$spare_buffer findITerm A] connect $branch
                set shared [odb::dbNet_create $block clknet_spare_${own_count}_$clock]
                $shared setSigType CLOCK
                [$spare_buffer findITerm X] connect $shared
                lappend own [list $x $y $shared]
                incr own_count
            }
            [$inst findITerm CLK] connect $shared
            continue
        }
        [$inst findITerm CLK] connect [output_net $chosen]
        dict incr taken $chosen
    }
    puts "clock: $own_count clkbuf_4 of their own for spare flops of $clock"
    llength $names
}

# clock gates beside their registers
proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set inst
    }
}

proc find_one_inst {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} { error "clock: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc gated_net {gate} {
    [$gate findITerm GCLK] getNet
}

proc clone_clock_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [[lindex $sink 0] findITerm [lindex $sink 1]]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Each gate moves to the middle of its registers. Where they number more
# than count or spread wider than span microns (width plus height), the gate
# is copied for each group of them, so that no gated clock starts far from
# its registers. Gates named in skip are left to place_paired_gates.
proc place_clock_gates {count span {skip {}}} {
    set copies 0
    foreach gate [clock_gates] {
        if {[$gate getName] in $skip} continue
        set groups [split_sinks [clock_sinks [gated_net $gate]] $count $span]
        place_at $gate [center_of [lindex $groups 0]]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [clone_clock_gate $gate [$gate getName]_copy$index]
            move_sinks $group [gated_net $copy]
            place_at $copy [center_of $group]
            incr copies
        }
        puts "clock: [$gate getName] in [llength $groups] group(s)"
    }
    return $copies
}

# The flop whose output reaches a data pin through repeaters alone, or NULL.
proc source_flop {iterm} {
    while {[$iterm getNet] ne "NULL"} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[llength [repeater_output [[$inst getMaster] getName]]]} {
            set iterm [$inst findITerm A]
            continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} { return $inst }
        return NULL
    }
    return NULL
}

# Two gates whose registers copy from one to the other are copied for each
# group of both sets of registers taken together. A destination flop and
# the flop that loads it are grouped as one, at their midpoint. The source
# and destination copies of a group stand side by side, and
# join_paired_gates later hangs them on one leaf, so that the copy's launch
# and capture clocks part only at the gates. Returns the pairs of instance
# names.
proc place_paired_gates {source dest count span} {
    set source_sinks [dict create]
    foreach sink [clock_sinks [gated_net $source]] {
        dict set source_sinks [[lindex $sink 0] getName] $sink
    }
    set entries {}
    set copied 0
    foreach sink [clock_sinks [gated_net $dest]] {
        set members [list [list $sink dest]]
        lassign $sink inst pin x y
        set from [source_flop [$inst findITerm D]]
        if {$from ne "NULL" && [dict exists $source_sinks [$from getName]]} {
            set other [dict get $source_sinks [$from getName]]
            dict unset source_sinks [$from getName]
            lappend members [list $other source]
            set x [expr {($x + [lindex $other 2]) / 2}]
            set y [expr {($y + [lindex $other 3]) / 2}]
            incr copied
        }
        lappend entries [list $members "" $x $y]
    }
    dict for {name sink} $source_sinks {
        lappend entries [list [list [list $sink source]] "" {*}[lrange $sink 2 3]]
    }

    set original [dict create source $source dest $dest]
    set pairs {}
    set index 0
    foreach group [split_sinks $entries $count $span] {
        lassign [center_of $group] x y
        set pair {}
        foreach role {source dest} offset {-4.0 4.0} {
            set members {}
            foreach entry $group {
                foreach member [lindex $entry 0] {
                    if {[lindex $member 1] eq $role} { lappend members [lindex $member 0] }
                }
            }
            if {![llength $members]} {
                lappend pair ""
                continue
            }
            set gate [dict get $original $role]
            if {$gate ne "used"} {
                dict set original $role used
            } else {
                set parent [expr {$role eq "source" ? $source : $dest}]
                set gate [clone_clock_gate $parent [$parent getName]_copy$index]
            }
            move_sinks $members [gated_net $gate]
            place_at $gate [list [expr {$x + $offset}] $y]
            lappend pair [$gate getName]
        }
        lappend pairs $pair
        incr index
    }
    puts "clock: [$source getName] and [$dest getName] in [llength $pairs] pairs of groups, $copied flops copied flop to flop"
    return $pairs
}

# After the tree: the destination copy of each pair moves onto the leaf of
# its source copy, and leaf buffers left without loads go.
proc join_paired_gates {pairs} {
    set block [ord::get_db_block]
    set joined 0
    foreach pair $pairs {
        lassign $pair source dest
        if {$source eq "" || $dest eq ""} continue
        set leaf [[[$block findInst $source] findITerm CLK] getNet]
        set clock_pin [[$block findInst $dest] findITerm CLK]
        set old [$clock_pin getNet]
        if {$old eq $leaf} continue
        $clock_pin disconnect
        $clock_pin connect $leaf
        remove_empty_buffers $old
        incr joined
    }
    return $joined
}
