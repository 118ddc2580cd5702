# SLEW_DB names another routed database; its route_slow.spef,
# route_typical.spef and route_fast.spef are read from beside it.

set design_input route.odb
if {[info exists ::env(SLEW_DB)]} { set design_input $::env(SLEW_DB) }
set top lamp_detector
set results build/$top
if {[info exists ::env(FLOW_RESULTS)]} { set results $::env(FLOW_RESULTS) }
if {[file dirname $design_input] eq "."} { set design_input $results/$design_input }
set pdk $::env(PDK_ROOT)/sky130A
set kit $::env(KIT_DIR)
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# corners
# The flow times slow and fast only. The typical parasitics are a view of
# their own, extracted with the kit's nominal rules.
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create \
    slow $cell_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical $cell_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $cell_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
define_corners slow typical fast
dict for {corner cell_lib} $cell_libs {
    read_liberty -corner $corner $cell_lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/${master}_TT_1p8V_25C.lib
    }
}
read_db $design_input

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

set spef_dir [file dirname $design_input]
foreach corner {slow typical fast} {
    set spef $spef_dir/route_$corner.spef
    if {![file exists $spef]} { error "sram slew: no parasitics $spef" }
    read_spef -corner $corner $spef
}

# sram inputs
# Every input pin of the macros but the clocks.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in {clk0 clk1}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_pins [list [$inst getName] [$mterm getName] $iterm]
    }
}
if {![llength $sram_pins]} { error "sram slew: no connected sram input found" }
puts "sram slew: [llength $sram_pins] connected sram inputs"

proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
    if {![regexp {\^\s*[0-9.]+:([0-9.]+)\s+v\s*[0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "sram slew: no slew read for $pin at $corner: $text"
    }
    expr {max($rise, $fall)}
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# distance from the net's driver to the pin, and the driver's cell
proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lassign [$other getAvgXY] ok driver_x driver_y
            set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            return [list [[[$other getInst] getMaster] getName] $distance]
        }
    }
    return {port 0}
}

# worst slew per corner
# Pins are counted over a few fixed slews, and over their own limit in the
# views that the flow read.
set over_own 0
foreach corner {slow typical fast} {
    set worst_slew 0
    set worst_pin ""
    set over {}
    foreach entry $sram_pins {
        lassign $entry inst_name pin_name iterm
        set pin [get_pins "[string map {/ \\/} $inst_name]/$pin_name"]
        set slew [pin_slew $pin $corner]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $entry
        }
        foreach limit {0.1 0.15 0.2 0.5} {
            if {$slew > $limit} { dict incr over $limit }
        }
    }
    lassign $worst_pin inst_name pin_name iterm
    lassign [pin_driver $iterm] driver distance
    puts [format "sram slew: %-7s worst %.3f ns at %s/%s, driver %s at %.1f um" \
        $corner $worst_slew $inst_name $pin_name $driver $distance]
    foreach limit {0.1 0.15 0.2 0.5} {
        set count 0
        if {[dict exists $over $limit]} { set count [dict get $over $limit] }
        puts [format "sram slew: %-7s %d pins over %.2f ns" $corner $count $limit]
    }
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner -digits 3]
    set violators [regexp -all -line {u_macro/\S+\s.*VIOLATED} $text]
    puts [format "sram slew: %-7s %d pins over their own limit" $corner $violators]
    incr over_own $violators
}

# slack at the sram inputs
set pins {}
foreach entry $sram_pins {
    lassign $entry inst_name pin_name
    lappend pins [get_pins "[string map {/ \\/} $inst_name]/$pin_name"]
}
foreach {corner delay} {slow max typical max slow min typical min fast min} {
    with_output_to_variable text [list report_checks -to $pins -corner $corner -path_delay $delay \
        -format end -group_path_count 1 -digits 3]
    set slack ""
    foreach {line name value} [regexp -all -inline -line {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:VIOLATED|MET)\)} $text] {
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set endpoint $name
        }
    }
    if {$slack eq ""} { error "sram slew: no $delay check read at $corner: $text" }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "sram slew: %-7s %-5s worst slack %.3f ns at %s" $corner $check $slack $endpoint]
}

# Sign-off holds the SRAM inputs to the constraints' 1.0 ns, so the flow's
# 0.15 ns, from its copy of the views, is held here.
if {$over_own} { error "sram slew: $over_own SRAM input pins over their own limit" }
puts "sram slew: every SRAM input meets its limit"
