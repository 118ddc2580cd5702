# CHECK_DEF names the placed DEF, and SCAN_CHAINS the chains of each clock.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/$master.lef
}
read_def $::env(CHECK_DEF)
source flow/lib/query.tcl
source flow/lib/scan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc miss {text} { lappend ::failures $text }

proc overlaps {box llx lly urx ury} {
    expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}
}

# outline and utilization, counted as sign-off counts them
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check: core %.1f x %.1f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect $utilization]
if {abs($aspect - 1.5) > 0.015} { miss [format "core aspect %.3f is not 3:2" $aspect] }
if {$utilization < 45.0 || $utilization > 55.0} { miss [format "utilization %.1f%% is outside 45%% to 55%%" $utilization] }

# srams: rows, orientation, gaps and channels
set keepout_llx [expr {[$die xMax] - [dbu 300]}]
set keepout_lly [expr {[$die yMax] - [dbu 300]}]
set row_boxes {}
dict for {row entries} $sram_plan {
    set previous ""
    foreach {role master orientation} $entries {
        if {[catch {find_sram $role $master} inst]} { miss $inst; continue }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne $orientation} { miss "$name stands [$inst getOrient], not $orientation" }
        if {$row eq "north"} {
            set channel [microns [expr {[$die yMax] - [$box yMax]}]]
        } else {
            set channel [microns [expr {[$box yMin] - [$die yMin]}]]
        }
        if {$channel < 40.0 || $channel > 50.0} { miss [format "%s keeps %.1f um to the %s edge, not 40 to 50" $name $channel $row] }
        if {$previous eq ""} {
            set gap [microns [expr {[$box xMin] - [$die xMin]}]]
            if {$gap < 40.0} { miss [format "%s keeps %.1f um to the west edge" $name $gap] }
        } else {
            set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            puts [format "check: gap %s to %s %.1f um" [$previous getName] $name $gap]
            if {$gap < 45.0} { miss [format "gap %s to %s is %.1f um" [$previous getName] $name $gap] }
        }
        if {[overlaps $box $keepout_llx $keepout_lly [$die xMax] [$die yMax]]} { miss "$name enters the keep-out" }
        lappend row_boxes $row $box
        set previous $inst
    }
    if {$previous eq ""} continue
    if {$row eq "north"} {
        set gap [microns [expr {$keepout_llx - [[$previous getBBox] xMax]}]]
        puts [format "check: gap %s to keep-out %.1f um" [$previous getName] $gap]
        if {$gap < 45.0} { miss [format "gap %s to the keep-out is %.1f um" [$previous getName] $gap] }
    } else {
        set gap [microns [expr {[$die xMax] - [[$previous getBBox] xMax]}]]
        if {$gap < 40.0} { miss [format "%s keeps %.1f um to the east edge" [$previous getName] $gap] }
    }
}
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach {row box} $row_boxes {
    if {$row eq "south"} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
    if {$row eq "north"} { set band_top [expr {min($band_top, [$box yMin])}] }
}

# keep-out: no cell or row, a placement blockage, and met1 to met3 closed
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_llx $keepout_lly [$die xMax] [$die yMax]]} {
        miss "[$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_llx $keepout_lly [$die xMax] [$die yMax]]} {
        miss "row [$row getName] enters the keep-out"
    }
}
proc covers {box} {
    global keepout_llx keepout_lly die core
    expr {[$box xMin] <= max($keepout_llx, [$core xMin]) && [$box yMin] <= max($keepout_lly, [$core yMin])
          && [$box xMax] >= min([$die xMax], [$core xMax]) && [$box yMax] >= min([$die yMax], [$core yMax])}
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} { set placement_blocked 1 }
}
if {!$placement_blocked} { miss "no placement blockage covers the keep-out" }
foreach layer {met1 met2 met3} {
    set closed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box]} { set closed 1 }
    }
    if {!$closed} { miss "$layer is open over the keep-out" }
}

# pins: edge, place along it and layer
proc pin_place {bterm} {
    global die
    set found {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { set edge west } \
            elseif {[$box xMax] >= [$die xMax]} { set edge east } \
            elseif {[$box yMin] <= [$die yMin]} { set edge south } \
            elseif {[$box yMax] >= [$die yMax]} { set edge north } \
            else { set edge inside }
            lappend found [list $edge $x $y $layer]
        }
    }
    return $found
}
# edges of the south row's macros, from the die's corners where one is missing
set a2_east [$die xMin]
set a3_west [$die xMax]
set a3_east [$die xMin]
set b2_east [$die xMax]
catch { set a2_east [[[find_sram a2 sky130_sram_1kbyte_1rw1r_8x1024_8] getBBox] xMax] }
catch { set a3_west [[[find_sram a3 sky130_sram_1kbyte_1rw1r_8x1024_8] getBBox] xMin] }
catch { set a3_east [[[find_sram a3 sky130_sram_1kbyte_1rw1r_8x1024_8] getBBox] xMax] }
catch { set b2_east [[[find_sram b2 sky130_sram_2kbyte_1rw1r_32x512_8] getBBox] xMax] }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set places [pin_place $bterm]
    if {![llength $places]} { miss "port $name is not placed"; continue }
    foreach place $places {
        lassign $place edge x y layer
        if {$name in {VDD VSS}} {
            if {$layer ne "met5" || $edge ni {west east}} { miss "supply pin of $name on $layer at the $edge edge" }
            continue
        }
        if {$layer ni {met1 met2 met3 met4}} { miss "port $name on $layer" }
        switch -glob -- $name {
            sns_* {
                set want west
                if {$y < $band_bottom || $y > $band_top} { miss "port $name lies outside the band" }
            }
            pix_* {
                set want east
                if {$y > $keepout_lly} { miss "port $name lies beside the keep-out" }
            }
            desc_* {
                set want south
                if {$x < $a3_east || $x > $b2_east} { miss "port $name lies away from B2" }
            }
            core_clk {
                set want south
                if {$x < $a2_east || $x > $a3_west} { miss "core_clk lies outside the A2 to A3 gap" }
            }
            default { set want south }
        }
        if {$edge ne $want} { miss "port $name lies on the $edge edge, not $want" }
    }
}

# scan chains: traced from scan_in through SCD pins and buffers to scan_out
# What a net feeds through buffers and inverters: SCD pins of scan flops and
# scan outputs. A chain link leads to exactly one of them.
proc next_on_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [llength [set repeater [repeater_output [[$inst getMaster] getName]]]]} {
                set out [[$inst findITerm [lindex $repeater 0]] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    if {[llength $found] > 1} { miss "[llength $found] scan inputs behind net [$net getName]" }
    lindex $found 0
}

set expected {}
foreach {clock count} $::env(SCAN_CHAINS) {
    lappend expected {*}[lrepeat $count $clock]
}
set sdc [open constraints/lamp_detector.sdc]
set text [read $sdc]
close $sdc
if {![regexp -line {^set core_chains (\d+)$} $text -> core_chains]} { set core_chains -1 }
set implied {}
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    lappend implied [expr {$chain < $core_chains ? "core_clk" : "sns_clk"}]
}
if {$implied ne $expected} { miss "the SDC's core_chains ($core_chains) does not match SCAN_CHAINS ($::env(SCAN_CHAINS))" }
set ports [port_names scan_in*]
if {[llength $ports] != [llength $expected]} { miss "[llength $ports] scan ports for [llength $expected] chains" }
set on_chain {}
set lengths {}
for {set chain 0} {$chain < [llength $ports]} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set members {}
    set end ""
    while {[set step [next_on_chain $net]] ne ""} {
        lassign $step kind what
        if {$kind eq "port"} { set end $what; break }
        if {[dict exists $on_chain [$what getName]]} { miss "[$what getName] stands on two chains"; break }
        dict set on_chain [$what getName] $chain
        lappend members $what
        set net [[$what findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} { miss "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]" }
    if {![llength $members]} { miss "chain $chain holds no flop"; continue }
    set clocks [lsort -unique [lmap inst $members {
        if {[catch {clock_source [$inst findITerm CLK]} source]} { set source unknown }
        lindex $source 0
    }]]
    if {$clocks ne [list [lindex $expected $chain]]} { miss "chain $chain runs on {$clocks}, not [lindex $expected $chain]" }
    if {[feeds_one_flop [lindex $members end]]} { miss "chain $chain ends on [[lindex $members end] getName], a first stage" }
    dict lappend lengths [lindex $expected $chain] [llength $members]
    puts "check: chain $chain on $clocks, [llength $members] flops"
}
set flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} { miss "[$inst getName] is on no chain" }
}
if {!$flops} { miss "the design has no scan flop" }
# Chains are split by flop count: each clock gets the nearest whole share
# of the eight chains, and its chains are within one flop of each other.
# The longest chain sets the shift time.
set domain_flops {}
dict for {clock counts} $lengths {
    set difference [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$difference > 1} { miss "chains on $clock differ by $difference flops" }
    dict set domain_flops $clock [::tcl::mathop::+ {*}$counts]
}
set total_flops [::tcl::mathop::+ {*}[dict values $domain_flops]]
dict for {clock count} $domain_flops {
    set share [expr {max(1, round(8.0 * $count / $total_flops))}]
    set given [llength [dict get $lengths $clock]]
    if {$given != $share} { miss "$clock holds $count of $total_flops flops and gets $given chains, not $share" }
}
set all_lengths [concat {*}[dict values $lengths]]
if {[llength $all_lengths]} {
    puts [format "check: chain lengths %d to %d, shift of %d cycles" \
        [tcl::mathfunc::min {*}$all_lengths] [tcl::mathfunc::max {*}$all_lengths] [tcl::mathfunc::max {*}$all_lengths]]
}

# routing layers: signals stop at met4 in the flow's settings
set setup [open flow/lib/setup.tcl]
set text [read $setup]
close $setup
if {![regexp -- {set_routing_layers -signal met1-met4 } $text]} { miss "the flow routes signals beyond met1 to met4" }
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    miss "signal net [$net getName] has special wiring"
}

foreach failure $failures { puts "check: $failure" }
if {[llength $failures]} { error "check: [llength $failures] misses in $::env(CHECK_DEF)" }
puts "check: $::env(CHECK_DEF) meets the floorplan and scan targets"
