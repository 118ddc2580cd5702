# SIGNOFF_MODE names the mode, which the constraints read as in sign-off.
# SDC_NETLIST and SDC_FILE name another netlist and another copy of the
# constraints.

set top lamp_detector
set mode $::env(SIGNOFF_MODE)
set netlist build/$top/synth/$top.v
if {[info exists ::env(SDC_NETLIST)]} { set netlist $::env(SDC_NETLIST) }
set constraints constraints/$top.sdc
if {[info exists ::env(SDC_FILE)]} { set constraints $::env(SDC_FILE) }

# timing views and netlist, as the flow reads them
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
define_corners slow fast
read_liberty -corner slow $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $kit/${master}_TT_1p8V_25C.lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit/$master.lef
}
read_verilog $netlist
link_design $top
read_sdc $constraints

set misses 0

# One figure against the plan. The script reads it from the timer, and a
# figure that it cannot read counts as a miss.
proc check {name plan unit script} {
    if {[catch {uplevel #0 $script} values]} {
        puts "sdc: $::mode $name not read: $values"
        incr ::misses
        return
    }
    set verdict met
    foreach value $values {
        if {![string is double -strict $value] || abs($value - $plan) > 5e-4} { set verdict MISS }
    }
    if {$verdict eq "MISS"} { incr ::misses }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set text [format %.4f $low]
    if {[llength $values] > 1} { append text [format " to %.4f over %d instances" $high [llength $values]] }
    puts "sdc: $::mode $name $text$unit, plan $plan$unit, $verdict"
}

proc out_edges {pin role} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq $role} { lappend found $edge }
        }
        $edges finish
    }
    return $found
}

proc ref_names {pins} {
    lmap pin $pins { get_property [get_cells -of_objects $pin] ref_name }
}

# Early and late arrivals at a pin, by clock edge and then by rise or fall.
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set found {}
    foreach {line edge rise fall} [regexp -all -inline -line {^\((\S+ [\^v])\) r (\S+) f (\S+)$} $text] {
        dict set found $edge rise [split $rise :]
        dict set found $edge fall [split $fall :]
    }
    return $found
}

# The derate that the timer applies to a timing edge, early or late: the
# step in arrival across the edge over the edge's own delay.
proc edge_derate {edge corner early_late} {
    set scene [sta::find_scene $corner]
    set index [expr {$early_late eq "early" ? 0 : 1}]
    set min_max [expr {$early_late eq "early" ? "min" : "max"}]
    set start [arrivals [$edge from_pin] $corner]
    set end [arrivals [$edge to_pin] $corner]
    foreach arc [$edge timing_arcs] {
        set delay [sta::time_sta_ui [$edge arc_delay $arc $scene $min_max]]
        if {$delay <= 0.0} continue
        dict for {clock_edge times} $start {
            set from [lindex [dict get $times [$arc from_edge_name]] $index]
            if {![string is double -strict $from] || ![dict exists $end $clock_edge]} continue
            set to [lindex [dict get $end $clock_edge [$arc to_edge_name]] $index]
            if {![string is double -strict $to]} continue
            return [expr {($to - $from) / $delay}]
        }
    }
    error "no arrival across [get_full_name [$edge from_pin]] to [get_full_name [$edge to_pin]]"
}

# A plain flop of the clock whose output drives standard cells only, as
# {clock-to-output edge, output net}.
proc sample_flop {clock} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match sky130_fd_sc_hd__dfxtp_* [ref_names $pin]]} continue
        set edge [lindex [out_edges $pin "Reg Clk to Q"] 0]
        if {$edge eq ""} continue
        set net [get_nets -of_objects [$edge to_pin]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
        if {[lsearch -glob [ref_names $loads] sky130_sram_*] >= 0} continue
        return [list $edge $net]
    }
    error "no plain flop of $clock drives standard cells alone"
}

# A clock net of the clock that reaches neither a port nor an SRAM, such as
# the output of a clock gate.
proc inner_clock_net {clock} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} continue
        if {[lsearch -glob [ref_names [get_pins -of_objects $net]] sky130_sram_*] >= 0} continue
        return $net
    }
    error "every clock net of $clock reaches a port or an SRAM"
}

proc clock_period {clock} {
    set found [get_clocks -quiet $clock]
    if {$found eq ""} { error "no clock $clock" }
    sta::time_sta_ui [$found period]
}

# The uncertainty on the worst path that a clock both launches and captures.
proc path_uncertainty {clock delay_type} {
    with_output_to_variable text [list report_checks -from [get_clocks $clock] -to [get_clocks $clock] \
        -path_delay $delay_type -corner slow -format full -digits 4]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> value]} {
        error "no path of $clock shows a clock uncertainty"
    }
    expr {abs($value)}
}

# The transition limit at the worst pin of a net.
proc slew_limit {net} {
    with_output_to_variable text [list report_check_types -max_slew -net [get_full_name $net] -corner slow -verbose -digits 4]
    if {![regexp -line {^max slew\s+([0-9.]+)$} $text -> limit]} {
        error "no transition limit on [get_full_name $net]"
    }
    return $limit
}

# clocks
if {$mode eq "shift"} {
    set periods {core_clk 40.0 sns_clk 40.0}
} else {
    set periods {core_clk 13.333 sns_clk 26.936}
}
dict for {clock period} $periods {
    check "$clock period" $period " ns" [list clock_period $clock]
    check "$clock setup uncertainty" 0.4 " ns" [list path_uncertainty $clock max]
    check "$clock hold uncertainty" 0.05 " ns" [list path_uncertainty $clock min]
}

# cell derates, late at the slow corner and early at the fast one
set sample [sample_flop core_clk]
set flop_edge [lindex $sample 0]
check "late cell derate" 1.092 "" [list edge_derate $flop_edge slow late]
check "early cell derate" 0.95 "" [list edge_derate $flop_edge fast early]

set sram_edges {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    lappend sram_edges [lindex [out_edges [get_pins -of_objects $cell -filter "lib_pin_name == clk0"] "Reg Clk to Q"] 0]
}
if {[llength $sram_edges] != 9} { error "sdc: [llength $sram_edges] SRAMs in the netlist, not 9" }
check "SRAM late cell derate" 1.144 "" {lmap edge $sram_edges { edge_derate $edge slow late }}
check "SRAM early cell derate" 0.90 "" {lmap edge $sram_edges { edge_derate $edge fast early }}

# net derate
# The netlist has no wires, so the sample flop's output net gets a lumped
# wire of its own. Its delay is only there for the derate to scale.
set net [lindex $sample 1]
set driver [get_full_name [$flop_edge to_pin]]
foreach min_max {-min -max} {
    sta::set_pi_model $min_max $driver 0.1 0.5 0.1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        sta::set_elmore $min_max $driver [get_full_name $load] 0.2
    }
}
set wire_edge [lindex [out_edges [$flop_edge to_pin] wire] 0]
check "late net derate" 1.05 "" [list edge_derate $wire_edge slow late]
check "early net derate" 0.95 "" [list edge_derate $wire_edge fast early]

# transition limits
# The timer checks no transition on an ideal clock net, and the netlist has
# no tree yet, so the clocks are propagated here.
check "data net max transition" 1.0 " ns" [list slew_limit $net]
set_propagated_clock [all_clocks]
foreach clock [dict keys $periods] {
    check "$clock net max transition" 0.5 " ns" "slew_limit \[inner_clock_net $clock\]"
}

if {$misses} { error "sdc: $misses misses in $mode" }
puts "sdc: every figure of the plan holds in $mode"
