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
