set design_input $::env(ECO_START)
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set block [ord::get_db_block]
source $::env(ECO_PATCH)
set start_cells [llength [$block getInsts]]

eco_begin
set ::eco_nets [dict create]
set ::eco_insts {}
set ::eco_removed {}

# new registers as scan flops, new gates
set registers {}
foreach entry $eco_registers {
    lassign $entry name master gate connections
    lappend registers [list [eco_create $name [scan_twin $master] $connections] $gate]
}
foreach entry $eco_cells {
    lassign $entry name master connections
    eco_create $name $master $connections
}

# changed register inputs
set replaced_nets {}
set replaced_names {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name in the start layout" }
    set iterm [$inst findITerm $pin]
    lappend replaced_nets [$iterm getNet]
    lappend replaced_names [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $reference]
}
set removed [eco_sweep $replaced_nets]
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] gates added, [llength $eco_endpoints] register inputs reconnected, $removed gates removed"
foreach entry $::eco_removed { puts "eco: removed [join $entry { }]" }

# places, clocks and chains
eco_initial_places $::eco_insts 20
set touched [dict keys $::eco_nets]
foreach entry $eco_endpoints {
    lassign $entry name pin
    lappend touched [[[[$block findInst $name] findITerm $pin] getNet] getName]
}
foreach name $replaced_names {
    if {[$block findNet $name] ne "NULL"} { lappend touched $name }
}
foreach entry $registers {
    lassign $entry inst gate
    lassign [$inst getLocation] x y
    set leaf [nearest [gate_leaf_nets $gate] $x $y]
    [$inst findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    lappend touched {*}[eco_join_chain $inst]
    puts "eco: [$inst getName] on [$leaf getName]"
}
set touched [lsort -unique $touched]

eco_place_new
check_placement
eco_route $touched $results/functional_eco_drc.rpt

# repair on the touched nets alone
# The rounds time the new paths on the global routes, because extraction
# drops the router's patches from the database, which is written before the
# final extraction. A register input on
# a touched net that misses hold at the fast corner, or comes within the
# margin, gets a delay cell; a driver of a touched net over its slew or load
# limit is sized up within its family.
proc extract_corners {} {
    foreach corner {slow fast} rules {max min} {
        extract_parasitics -ext_model_file $::pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::results/route_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::results/route_$corner.spef
    }
}

proc touched_loads {touched} {
    set loads {}
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] in {D SCD}} {
                lappend loads [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

proc touched_drivers {touched} {
    set drivers {}
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
    }
    return $drivers
}

proc larger_master {master} {
    regexp {^(.*)_(\d+)$} $master all family size
    foreach next {1 2 4 6 8 12 16} {
        if {$next <= $size} continue
        set cell [[ord::get_db] findMaster ${family}_$next]
        if {$cell ne "NULL"} { return ${family}_$next }
    }
    return ""
}

set hold_margin 0.10
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set short {}
    foreach pin [touched_loads $touched] {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack < $hold_margin} { lappend short $pin }
        puts "eco: hold round $round, $pin [format %.3f $slack] ns"
    }
    # any endpoint of the block that the rerouted nets pushed into a hold miss
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        puts "eco: hold round $round, $pin [format %.3f [expr {[$path_end slack] * 1e9}]] ns, outside the touched nets"
        if {$pin ni $short} { lappend short $pin }
    }
    puts "eco: round $round, worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
    set sized {}
    set buffered {}
    sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    foreach driver [touched_drivers $touched] {
        set inst [$driver getInst]
        set pin [format "%s/%s" [$inst getName] [[$driver getMTerm] getName]]
        if {[string first $pin $limits] < 0} continue
        puts "eco: $pin breaks its slew or load limit"
        if {![dict exists $::eco_start_insts [$inst getName]]} {
            lappend sized $inst
        } else {
            lappend buffered $driver
        }
    }
    puts "eco: round $round, [llength $short] register inputs short of the hold margin, [llength $sized] new drivers\
          and [llength $buffered] start drivers over a limit"
    if {![llength $short] && ![llength $sized] && ![llength $buffered]} break
    set round_start [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $sized} { dict set round_start [$inst getName] 1 }
    }
    global_route -start_incremental

    foreach inst $sized {
        set bigger [larger_master [[$inst getMaster] getName]]
        if {$bigger eq ""} { error "eco: [$inst getName] breaks its slew or load limit, and no larger cell is left" }
        replace_cell $inst $bigger
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
    }

    # A start driver keeps its place and size: a buffer takes the new loads.
    foreach driver $buffered {
        set net [$driver getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [dict exists $::eco_start_insts [[$iterm getInst] getName]]} continue
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] {*}[lmap value [lrange [$iterm getAvgXY] 1 2] { microns $value }]]
        }
        if {![llength $loads]} { error "eco: [$net getName] breaks a limit with no new load" }
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [pin_names $loads] \
            -location [center_of $loads] -buffer_name eco_slew -net_name eco_slew]]
        lappend touched [$net getName] [[$buffer findITerm X] getNet]
    }
    foreach pin $short {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        lappend touched [[$iterm getNet] getName]
        mend_hold [list $pin] sky130_fd_sc_hd__dlygate4sd3_1
        lappend touched [[$iterm getNet] getName]
    }
    set touched [lsort -unique [lmap net $touched { expr {[string match *_dbNet $net] ? [$net getName] : $net} }]]
    eco_place_new $round_start
    eco_route $touched $results/functional_eco_drc.rpt
}

# antennas, then fill
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: antenna round $round, $antennas violations"
    if {!$antennas} break
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $results/functional_eco_drc.rpt -verbose 1
}
eco_fill
check_placement

set violations [route_violations $results/functional_eco_drc.rpt]
set antennas [check_antennas]
puts "eco: $violations violations left by the router, $antennas antenna violations"
if {$violations || $antennas} { error "eco: $violations routing and $antennas antenna violations" }
puts "eco: [llength $touched] nets touched, [llength [$block getInsts]] cells, $start_cells in the start"

write_db $results/route.odb
write_def $results/route.def
extract_corners
report_stage_timing
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
if {[regexp {\d+ violat|VIOLATED} $limits]} { puts $limits; error "eco: slew or load limits broken after extraction" }
set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
capture_insertion [get_ports $sensor_inputs]
