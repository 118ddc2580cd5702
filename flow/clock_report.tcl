# CLOCK_CORNER names the corner, slow or fast, whose parasitics are read.
# CLOCK_DB names another routed database and CLOCK_SPEF its parasitics at
# that corner.

set design_input route.odb
if {[info exists ::env(CLOCK_DB)]} { set design_input $::env(CLOCK_DB) }
set sdc_mode func
set ::clock_tree_built 1
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

# Each run reads the parasitics of one corner and queries only that corner.
# Pin properties such as arrival_max_rise take the worst of all corners, so
# they are not used here.
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} { error "clock: unknown corner $corner" }
set spef [file rootname $design_input]_$corner.spef
if {[info exists ::env(CLOCK_SPEF)]} { set spef $::env(CLOCK_SPEF) }
read_spef -corner $corner $spef

set capture_limit 1.0
set region_size 100

set failures 0
proc fail {text} {
    puts "clock: FAIL $text"
    incr ::failures
}

# The late arrival of a clock edge that rises at a pin, in ns from that edge.
# The sensor FIFO's entries take the falling edge, which the clocks'
# waveforms put at half the period.
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
    if {[regexp -line "^\\($clock \\^\\) r \[-0-9.\]+:(\[0-9.\]+) " $text -> late]} {
        return $late
    }
    if {[regexp -line "^\\($clock v\\) r \[-0-9.\]+:(\[0-9.\]+) " $text -> late]} {
        return [expr {$late - [get_property [get_clocks $clock] period] / 2.0}]
    }
    error "clock: no arrival of $clock at [get_full_name $pin]"
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [microns $x] [microns $y]
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2}
}

# Register clock pins of a clock with their late arrivals and places, as
# {pin arrival x y}. SRAMs and clock gates are no registers here.
proc register_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $master] || [string match *dlclkp* $master]} continue
        lappend sinks [list $pin [late_arrival $pin $clock] {*}[pin_location $pin]]
    }
    if {![llength $sinks]} { error "clock: no register on $clock" }
    return $sinks
}

# The setup skew of each clock, as the timer reports it.
proc timer_skews {} {
    with_output_to_variable text [list report_clock_skew -corner $::corner -digits 3]
    set skews {}
    set clock ""
    foreach line [split $text \n] {
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> skew]} { dict set skews $clock $skew }
    }
    return $skews
}

# tree structure around a leaf net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_net {inst} {
    if {$inst eq "NULL"} { return NULL }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc register_clock_pins {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$master getName]]} { incr count }
    }
    return $count
}

# insertion and skew per clock
set skews [timer_skews]
set clock_sinks {}
foreach clock {core_clk sns_clk} {
    set sinks [register_sinks $clock]
    dict set clock_sinks $clock $sinks
    set arrivals [lmap sink $sinks { lindex $sink 1 }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {![dict exists $skews $clock]} { error "clock: the timer reports no skew of $clock" }
    puts [format "clock: %s %s insertion %.3f / %.3f / %.3f ns (min / median / max of %d registers)" \
        $corner $clock $earliest [median $arrivals] $latest [llength $arrivals]]
    puts [format "clock: %s %s skew %.3f ns (max - min), %.3f ns setup skew reported by the timer" \
        $corner $clock [expr {$latest - $earliest}] [dict get $skews $clock]]
}

# SRAM clock pins on the register tree of their region
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set clock ""
        foreach candidate {core_clk sns_clk} {
            if {![catch {late_arrival $pin $candidate} arrival]} { set clock $candidate; break }
        }
        if {$clock eq ""} { fail "[get_full_name $pin] has no clock arrival"; continue }
        lassign [pin_location $pin] x y
        set by_distance [lsort -real -index 0 [lmap sink [dict get $clock_sinks $clock] {
            list [expr {abs([lindex $sink 2] - $x) + abs([lindex $sink 3] - $y)}] [lindex $sink 1]
        }]]
        set region [lrange $by_distance 0 $region_size-1]
        set center [median [lmap entry $region { lindex $entry 1 }]]
        puts [format "clock: %s %s %s %.3f ns, %+.3f ns from the median %.3f ns of the %d nearest registers (within %.0f um)" \
            $corner $clock [get_full_name $pin] $arrival [expr {$arrival - $center}] $center \
            [llength $region] [lindex $region end 0]]

        # The pin's leaf buffer must hang on a net that also feeds the
        # leaves of registers, not on a tree of its own.
        set leaf_net [[sta::sta_to_db_pin $pin] getNet]
        set parent_net [input_net [net_driver $leaf_net]]
        set registers 0
        if {$parent_net ne "NULL"} {
            foreach iterm [$parent_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set output [output_iterm [$iterm getInst]]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                incr registers [register_clock_pins [$output getNet]]
            }
        }
        if {!$registers} { fail "[get_full_name $pin] shares no buffer of the tree with registers" }
    }
}

# lamp set copy
# The lamp boxes load the lamp set flop to flop, each behind its own gate.
# The clock path that launch and capture do not share must stay short at
# the fast corner, or hold on the copy rests on how the two gated trees
# happen to balance.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return $candidate }
    }
    return NULL
}

# driver output pins from the clock pin up to the port, nearest first
proc clock_path_up {iterm} {
    set path {}
    while {[set driver [clock_driver $iterm]] ne "NULL"} {
        set inst [$driver getInst]
        lappend path $driver
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength [repeater_output $master]]} {
            set iterm [$inst findITerm A]
        } else {
            error "clock: [$inst getName] ($master) in the clock path of a lamp box"
        }
    }
    return $path
}

proc gate_of {path} {
    foreach driver $path {
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} { return [$inst getName] }
    }
    return ""
}

set unshared_limit 0.50
set copy_skew_limit 0.05
set pairs 0
set worst_unshared 0.0
set worst_pair ""
set worst_skew 0.0
set arrivals [dict create]
proc cached_arrival {iterm} {
    set name [$iterm getName]
    if {![dict exists $::arrivals $name]} {
        dict set ::arrivals $name [late_arrival [sta::db_to_sta_pin $iterm] core_clk]
    }
    dict get $::arrivals $name
}
foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    set capture_path [clock_path_up $clock_pin]
    if {![string match *.u_box_gate.u_cell* [gate_of $capture_path]]} continue
    set source [source_flop [$inst findITerm D]]
    if {$source eq "NULL"} continue
    set launch_pin [$source findITerm CLK]
    set launch_path [clock_path_up $launch_pin]
    if {![string match *.u_set_gate.u_cell* [gate_of $launch_path]]} continue
    set common ""
    foreach driver $capture_path {
        if {$driver in $launch_path} {
            set common $driver
            break
        }
    }
    if {$common eq ""} { error "clock: [$inst getName] and [$source getName] share no clock net" }
    set base [cached_arrival $common]
    set launch [expr {[cached_arrival $launch_pin] - $base}]
    set capture [expr {[cached_arrival $clock_pin] - $base}]
    incr pairs
    if {max($launch, $capture) > $worst_unshared} {
        set worst_unshared [expr {max($launch, $capture)}]
        set worst_pair "[$source getName] to [$inst getName], apart from [[$common getInst] getName]"
    }
    set worst_skew [expr {max($worst_skew, abs($capture - $launch))}]
}
if {!$pairs} { error "clock: no lamp set to lamp box copy found" }
puts [format "clock: %s lamp set copy, %d flop pairs, unshared clock path at most %.3f ns (%s), launch and capture apart by at most %.3f ns" \
    $corner $pairs $worst_unshared $worst_pair $worst_skew]
if {$corner eq "fast" && $worst_unshared > $unshared_limit} {
    fail [format "lamp set copy unshared clock path %.3f ns exceeds %.2f ns at the fast corner" $worst_unshared $unshared_limit]
}
if {$corner eq "fast" && $worst_skew > $copy_skew_limit} {
    fail [format "lamp set copy launch and capture %.3f ns apart, over %.2f ns at the fast corner" $worst_skew $copy_skew_limit]
}

# sensor capture register
set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
set capture_pins [input_register_pins [get_ports $sensor_inputs]]
if {![llength $capture_pins]} { error "clock: no capture register behind the sns_* inputs" }
set capture [lmap pin $capture_pins { late_arrival $pin sns_clk }]
set latest [tcl::mathfunc::max {*}$capture]
puts [format "clock: %s sns_clk capture register insertion %.3f / %.3f ns (min / max of %d flops)" \
    $corner [tcl::mathfunc::min {*}$capture] $latest [llength $capture]]
if {$corner eq "slow" && $latest > $capture_limit} {
    fail [format "capture register insertion %.3f ns exceeds %.1f ns at the slow corner" $latest $capture_limit]
}

# slew on clock paths
# Every pin of the clock network, from the clock ports through buffers,
# inverters and gates to the register, gate and SRAM clock pins, against
# the limit that the constraints set on clock paths, as the timer holds it
# for that pin at this corner. The timer lists each limited pin once.
set clock_slew_limit 0.5
with_output_to_variable text [list report_check_types -max_slew -scenes $corner -max_count 10000000 \
    -no_line_splits -digits 4]
set checked [dict create]
set in_table 0
foreach line [split $text \n] {
    if {[regexp {^-+$} $line]} { set in_table 1; continue }
    if {!$in_table || [string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
        error "clock: unread line of the slew report: $line"
    }
    dict set checked $pin [list $limit $slew]
}
if {![dict size $checked]} { error "clock: the timer reports no slew check at the $corner corner" }
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_pins [get_full_name $source] }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} { lappend clock_pins [get_full_name $pin] }
    }
}
set over {}
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
    if {![dict exists $checked $pin]} { fail "clock pin $pin has no slew check at the $corner corner"; continue }
    lassign [dict get $checked $pin] limit slew
    if {$limit > $clock_slew_limit} {
        fail [format "clock pin %s is held to %.2f ns, not to the clock paths' %.2f ns" $pin $limit $clock_slew_limit]
    }
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $pin }
    if {$slew > min($limit, $clock_slew_limit)} { lappend over [list $slew $pin] }
}
puts [format "clock: %s clock path slew at most %.4f ns (%s) over %d clock pins, %d over the %.2f ns limit" \
    $corner $worst_slew $worst_pin [llength $clock_pins] [llength $over] $clock_slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew pin
    fail [format "clock path slew %.4f ns at %s over %.2f ns at the %s corner" $slew $pin $clock_slew_limit $corner]
}
if {[llength $over] > 10} { fail "[expr {[llength $over] - 10}] more clock pins over the slew limit at the $corner corner" }

if {$failures} { error "clock: $failures failures at the $corner corner" }
puts "clock: every check passes at the $corner corner"
