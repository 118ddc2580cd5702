proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    $bterm getNet
}

proc is_flop_with_twin {master_name} {
    regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp|xbp|rbp|sbp|bbp|bbn|rtn)_\d$} $master_name
}

proc scan_twin {master_name} {
    regsub {__df} $master_name {__sdf}
}

# The output pin of a cell that only buffers or inverts its input A, and
# whether it inverts; empty for any other cell.
proc repeater_output {master_name} {
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master_name]} { return {X 0} }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master_name]} { return {Y 1} }
    return {}
}

proc is_scan_flop {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

# Every flop becomes its scan twin (dfxtp to sdfxtp and so on) under the same
# name, with SCE on scan_en and SCD left for the stitch.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![is_flop_with_twin $name]} continue
        set twin [$db findMaster [scan_twin $name]]
        set inst_name [$inst getName]
        set scan [odb::dbInst_create $block $twin ${inst_name}__scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set target [$scan findITerm $pin]
            if {$target eq "NULL"} { error "scan: $twin has no pin $pin" }
            $target connect $net
        }
        [$scan findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $inst_name
        incr count
    }
    puts "scan: $count flops swapped"
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates. The second word is the edge at the pin: rise or fall.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { error "scan: [[$iterm getInst] getName] has no clock" }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set repeater [repeater_output $master]
        if {[regexp {clkp_\d$} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $repeater]} {
            if {[lindex $repeater 1]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [[$iterm getInst] getName] passes $master"
        }
    }
}

# A flop whose output feeds nothing but the D pin of one other flop, as the
# first stage of a synchronizer does. Scan connections do not count. A chain
# must not end on such a flop.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"}
}

# A register that captures an SRAM's read data, through at most three
# gates of its enable's multiplexer. Its leaf follows the macro's clock,
# which the tree builder set up to 0.7 ns ahead of the port registers' mean
# arrival, so a chain must not end on one either.
proc captures_sram_data {inst} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} { return 1 }
                if {[is_scan_flop $driver]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Flops of one domain in a snake through bands of the die, so that each
# chain cut from it covers one area.
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Stitches the chains by location. chains is a list of {clock count}, in
# the order of scan_in and scan_out; each clock's flops are shared among its
# chains as evenly as they go. Each chain takes its share of the clock's
# falling-edge flops first and then its share of the rising-edge flops, so
# that no bit passes two flops in one cycle and every chain ends on a
# rising edge, as the scan ports are timed.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]

    set domains {}
    set edges {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lassign [clock_source [$inst findITerm CLK]] clock edge
        dict lappend domains $clock $inst
        dict lappend edges $clock,$edge $inst
    }

    set band [dbu 40.0]
    set port 0
    set lengths {}
    foreach {clock count} [concat {*}$chains] {
        if {![dict exists $domains $clock]} { error "scan: no flop on $clock" }
        set falls {}
        set rises {}
        foreach edge {fall rise} {
            if {![dict exists $edges $clock,$edge]} continue
            set ${edge}s [snake_order [dict get $edges $clock,$edge] $band]
            puts "scan: [llength [set ${edge}s]] flops of $clock on its $edge edge"
        }

        # A chain that starts on a falling-edge flop has half a cycle from its
        # scan input, so it starts on the falling-edge flop nearest that input.
        # The FIFO's entries lie 2.7 mm from the sensor chains' inputs, and the
        # first layout of release 1.5 missed setup there by 0.031 ns.
        set heads {}
        if {[llength $falls] >= $count} {
            for {set chain 0} {$chain < $count} {incr chain} {
                lassign [[[ord::get_db_block] findBTerm scan_in\[[expr {$port + $chain}]\]] getFirstPinLocation] found pin_x pin_y
                set nearest 0
                set distance -1
                set index 0
                foreach inst $falls {
                    lassign [$inst getLocation] x y
                    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$distance < 0 || $d < $distance} { set distance $d; set nearest $index }
                    incr index
                }
                lappend heads [lindex $falls $nearest]
                set falls [lreplace $falls $nearest $nearest]
            }
        }

        set total [expr {[llength $falls] + [llength $rises]}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first_fall [expr {$chain * [llength $falls] / $count}]
            set end_fall [expr {($chain + 1) * [llength $falls] / $count}]
            set first_rise [expr {$chain * $total / $count - $first_fall}]
            set end_rise [expr {($chain + 1) * $total / $count - $end_fall}]
            set members [concat [lrange $heads $chain $chain] [lrange $falls $first_fall [expr {$end_fall - 1}]] \
                                [lrange $rises $first_rise [expr {$end_rise - 1}]]]

            # the chain's last flop feeds scan_out, so it must not be a first stage,
            # an SRAM's capture register or a spare, which joins the clock after
            # the tree is balanced
            set end [expr {[llength $members] - 1}]
            set swap $end
            while {$swap > 0 && ([feeds_one_flop [lindex $members $swap]]
                                 || [captures_sram_data [lindex $members $swap]]
                                 || [string match spare_* [[lindex $members $swap] getName]])} { incr swap -1 }
            if {$swap != $end} {
                set moved [lindex $members $swap]
                set members [lreplace $members $swap $swap [lindex $members $end]]
                lset members $end $moved
            }

            set previous [scan_in_buffer $port]
            foreach inst $members {
                [$inst findITerm SCD] connect $previous
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$inst getName]__q]
                    $q connect $previous
                }
            }
            connect_scan_out $port $previous [lindex $members end]
            lappend lengths [list $port $clock [llength $members]]
            incr port
        }
    }
    if {$port != [llength [port_names scan_in*]]} {
        error "scan: $port chains stitched for [llength [port_names scan_in*]] scan ports"
    }
    foreach entry $lengths { puts "scan: chain [lindex $entry 0] on [lindex $entry 1], [lindex $entry 2] flops" }
    set sizes [lmap entry $lengths { lindex $entry 2 }]
    puts "scan: longest chain [tcl::mathfunc::max {*}$sizes] flops"
}

# scan_in comes unconnected from synthesis, so the port buffers pass it by.
# A buffer at the pin drives the chain's first flop.
proc scan_in_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_in\[$port\]]
    if {$bterm eq "NULL"} { error "scan: no port scan_in\[$port\]" }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$port]
    [$buffer findITerm A] connect [$bterm getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$port]
    [$buffer findITerm X] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# scan_out comes tied low from synthesis. The tie goes, and a buffer beside
# the chain's last flop drives the port.
proc connect_scan_out {port net last} {
    set block [ord::get_db_block]
    set out [port_net scan_out\[$port\]]
    foreach iterm [$out getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# scan enable tree
# The enable reaches every flop. Its loads are split by place into groups,
# each behind one buffer at its center, and those buffers again, until the
# port buffer drives a single group. levels is a list of {count span cell}
# for the leaves first; the last entry serves every level above.
proc build_enable_tree {levels} {
    set block [ord::get_db_block]
    set loads [[port_net scan_en] getITerms]
    if {[llength $loads] != 1} { error "scan: scan_en has [llength $loads] loads, not its port buffer alone" }
    set root [[lindex $loads 0] getInst]
    set net [[$root findITerm [lindex [repeater_output [[$root getMaster] getName]] 0]] getNet]

    set sinks [clock_sinks $net]
    set level 0
    set count 0
    while {1} {
        lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] size span cell
        set groups [split_sinks $sinks $size $span]
        if {[llength $groups] == 1 && $level > 0} break
        if {[llength $groups] >= [llength $sinks]} { error "scan: enable tree level $level does not merge its loads" }
        set next {}
        set index 0
        foreach group $groups {
            set location [center_of $group]
            set name scan_enable_${level}_$index
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [pin_names $group] \
                -location $location -buffer_name $name -net_name $name]]
            lappend next [list $buffer A {*}$location]
            incr index
        }
        puts "scan: enable tree level $level, [llength $groups] buffers"
        incr count [llength $groups]
        set sinks $next
        incr level
    }
    return $count
}
