# An ECO round on the routed database: the parasitics, where a round times
# its edits, come from sign-off's extraction, edits stay incremental, and
# only touched nets are routed again. Between eco_begin and eco_finish a
# script makes its edits (repair_timing, insert_buffer and the like) and
# lists the nets whose pins changed or moved.

proc eco_begin {{spef_folder ""}} {
    if {$spef_folder ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_folder/$corner.spef
        }
    }
    remove_fillers
    set ::eco_start_insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::eco_start_insts [$inst getName] 1 }
    global_route -start_incremental
}

proc eco_finish {touched_nets drc_report} {
    set block [ord::get_db_block]

    # cells of the start stay where they are, and only new ones move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_start_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set_thread_count 8
    detailed_route -output_drc $drc_report -verbose 1
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
}

# Hold misses that repair leaves: a delay cell in front of each load pin.
proc mend_hold {load_pins delay_cell} {
    foreach pin $load_pins {
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
    }
}

# functional ECO
# The functional stage places, routes and fills in separate steps, so that
# it can repair between them.

# Cells of the start stay where they are, and only new ones move. A repair
# round passes the cells that stood before it, which stay too, since their
# wires are not routed again.
proc eco_place_new {{fixed ""}} {
    if {$fixed eq ""} { set fixed $::eco_start_insts }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $fixed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

proc eco_route {touched_nets drc_report} {
    set block [ord::get_db_block]
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set_thread_count 8
    detailed_route -output_drc $drc_report -verbose 1
}

proc eco_fill {} {
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
}

# The patch of flow/eco_cones.py lists new registers, new gates and the
# register inputs that change. Names that synthesis numbered get the eco
# prefix, because the start layout has numbered names of its own, and bus
# brackets are escaped, as the database holds every name read from Verilog.
proc eco_name {name} {
    if {[regexp {^_\d+_$} $name]} { return eco$name }
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {reference} {
    lassign $reference kind name
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net_name [eco_name $name]
            if {[dict exists $::eco_nets $net_name]} { return [dict get $::eco_nets $net_name] }
            if {[$block findNet $net_name] ne "NULL"} { error "eco: new net $net_name is already in the start layout" }
            set net [odb::dbNet_create $block $net_name]
            dict set ::eco_nets $net_name $net
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name in the start layout" }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name in the start layout" }
            return [$bterm getNet]
        }
    }
    error "eco: unknown reference $reference"
}

proc eco_create {name master connections} {
    set block [ord::get_db_block]
    set name [eco_name $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: new cell $name is already in the start layout" }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect [eco_net $reference]
    }
    lappend ::eco_insts $inst
    return $inst
}

# Gates whose outputs no longer reach anything are removed, back through
# their inputs. Registers, clock gates and macros stay.
proc eco_sweep {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { set loaded 1 }
        }
        if {$loaded || $driver eq ""} continue
        set inst [$driver getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set other [$iterm getNet]
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set used 1 }
            }
        }
        if {$used} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
            if {[$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend ::eco_removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend nets {*}$inputs
    }
    return $removed
}

# A new cell starts at the mean place of the cells it connects to, new ones
# included, which settles after a few rounds.
proc eco_initial_places {insts rounds} {
    set places [dict create]
    foreach inst $insts { dict set places $inst {} }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $places $neighbour]} {
                        set place [dict get $places $neighbour]
                        if {$place eq {}} continue
                        lassign $place x y
                    } else {
                        # a start net with many loads gives only its driver
                        if {![$other isOutputSignal] && [llength [$net getITerms]] > 8} continue
                        lassign [$neighbour getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach inst $insts {
        set place [dict get $places $inst]
        if {$place eq {}} { error "eco: [$inst getName] connects to no placed cell" }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

# Leaf nets of a clock gate and of its copies, through the tree's buffers,
# each with the mean place of its registers.
proc gate_leaf_nets {gate_name} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name ne $gate_name && ![string match ${gate_name}_copy* $name]} continue
        lappend nets [[$inst findITerm GCLK] getNet]
    }
    if {![llength $nets]} { error "eco: no clock gate $gate_name" }
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set repeater [repeater_output [[$inst getMaster] getName]]
            if {[llength $repeater]} {
                lappend nets [[$inst findITerm [lindex $repeater 0]] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return $leaves
}

proc nearest {entries x y} {
    set best ""
    set distance inf
    foreach entry $entries {
        set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [lindex $entry 0]
        }
    }
    return $best
}

# Scan inputs behind a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found $inst
            continue
        }
        set repeater [repeater_output [[$inst getMaster] getName]]
        if {$pin ne "A" || ![llength $repeater]} continue
        set output [[$inst findITerm [lindex $repeater 0]] getNet]
        if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
    }
    return $found
}

# Members of each scan chain from its scan_in port, with the clock that its
# flops share.
proc scan_chains {} {
    set chains {}
    foreach port [port_names scan_in*] {
        set net [port_net $port]
        set members {}
        while {1} {
            set next [scan_loads $net]
            if {[llength $next] > 1} { error "eco: chain $port forks after [llength $members] flops" }
            if {![llength $next]} break
            lappend members [lindex $next 0]
            set net [[[lindex $next 0] findITerm Q] getNet]
        }
        if {![llength $members]} { error "eco: chain $port has no flops" }
        set clock [lindex [clock_source [[lindex $members 0] findITerm CLK]] 0]
        lappend chains [list $port $clock $members]
    }
    return $chains
}

# A new register joins the shortest chain of its clock, ahead of that
# chain's flop nearest to it, and takes that flop's scan enable. Returns the
# nets it touched.
set eco_scan_reach 100.0
proc eco_join_chain {inst} {
    set clock [lindex [clock_source [$inst findITerm CLK]] 0]
    set shortest {}
    set least inf
    foreach chain [scan_chains] {
        lassign $chain port chain_clock members
        if {$chain_clock ne $clock} continue
        if {[llength $members] < $least} {
            set least [llength $members]
            set shortest {}
        }
        if {[llength $members] == $least} { lappend shortest {*}$members }
    }
    if {![llength $shortest]} { error "eco: no chain on $clock for [$inst getName]" }
    lassign [$inst getLocation] x y
    set candidates [lmap member $shortest { list $member {*}[$member getLocation] }]
    set next [nearest $candidates $x $y]
    lassign [$next getLocation] next_x next_y
    puts "eco: [$inst getName] joins a chain of $least flops ahead of [$next getName],\
          [format %.0f [microns [expr {abs($next_x - $x) + abs($next_y - $y)}]]] um away"
    set scan_in [[$next findITerm SCD] getNet]
    set q [[$inst findITerm Q] getNet]
    set enable [[$next findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $q
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect $enable
    set touched [list [$scan_in getName] [$q getName] [$enable getName]]

    # A long link is driven by a buffer at its near end on both sides, so
    # that neither the chain's flop nor the new one carries the wire.
    if {[microns [expr {abs($next_x - $x) + abs($next_y - $y)}]] > $::eco_scan_reach} {
        foreach {pin location} [list [$next getName]/SCD [list [microns $x] [microns $y]] \
                                     [$inst getName]/SCD [list [microns $next_x] [microns $next_y]]] {
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list $pin] \
                -location $location -buffer_name eco_scan -net_name eco_scan]]
            lappend touched [[$buffer findITerm X] getNet]
        }
        set touched [lmap net $touched { expr {[string match *_dbNet $net] ? [$net getName] : $net} }]
    }
    return $touched
}
