# Spare cells of a database against the plan that the place stage wrote:
# each group with its kinds and place, and a miss for each spare that is
# missing, resized, moved, loose, not tied, not open at its output or not
# kept from optimization, and for each unit at none of whose registers a
# change of release 1.2's size finds its spares within the reach. For each
# unit it reports the
# distance from its registers to the nearest spare of each kind, at its
# worst and its typical (median) register. SPARE_DB names the database
# (the placed one by default) and SPARE_PLAN the plan. SPARE_USED names the
# list of spares that a metal-only change used, which are then checked as
# connected and the others as free, and SPARE_CHAINS the chain lengths of
# the layout that the change started from.

source flow/lib/query.tcl
set results build/lamp_detector
if {[info exists ::env(FLOW_RESULTS)]} { set results $::env(FLOW_RESULTS) }
set database $results/placed.odb
if {[info exists ::env(SPARE_DB)]} { set database $::env(SPARE_DB) }
set plan_file $results/spare_plan.txt
if {[info exists ::env(SPARE_PLAN)]} { set plan_file $::env(SPARE_PLAN) }
read_db $database
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl

set block [ord::get_db_block]
set failures {}
proc miss {text} { lappend ::failures $text }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# whether a net is driven by a tie cell, and by which of its outputs
proc tie_output {net} {
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::spare_tie_master} { return "" }
    [$driver getMTerm] getName
}

# the port that reaches a pin through repeaters alone, or ""
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![llength [repeater_output [[$inst getMaster] getName]]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc place_text {x y orient} {
    format "(%.2f, %.2f) %s" [microns $x] [microns $y] $orient
}

# the driver behind a net through repeaters, with the inversions on the way
proc signal_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set repeater [repeater_output [[$inst getMaster] getName]]
        if {![llength $repeater]} { return [list [$inst getName]/[[$driver getMTerm] getName] $inverted] }
        set inverted [expr {$inverted ^ [lindex $repeater 1]}]
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Loads behind a net through repeaters, but the scan inputs and the scan
# output buffers, which every flop's Q feeds.
proc function_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} continue
        set repeater [repeater_output [[$inst getMaster] getName]]
        if {$pin eq "A" && [llength $repeater]} {
            set output [[$inst findITerm [lindex $repeater 0]] getNet]
            if {$output ne "NULL"} { incr count [function_loads $output] }
            continue
        }
        incr count
    }
    return $count
}

# the spares that a change used, from its list: spare kind cell
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_file $::env(SPARE_USED)
    set channel [open $used_file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
        if {[llength $fields] != 3} {
            miss "line $number of $used_file is not 'spare kind cell': $line"
            continue
        }
        lassign $fields name kind cell
        if {[dict exists $used $name]} { miss "$name is listed twice in $used_file" }
        dict set used $name [list $kind $cell]
    }
    close $channel
    puts "spares: [dict size $used] spares used in $used_file"
}
set listed [expr {[info exists used_file]}]

# the spares against the plan
set plan [read_spare_plan $plan_file]
if {![llength $plan]} { miss "the plan $plan_file lists no spare" }
set planned [dict create]
set found {}
set used_insts {}
foreach entry $plan {
    lassign $entry name kind master group x y orient
    dict set planned $name 1
    set is_used [dict exists $used $name]
    if {$is_used} {
        lassign [dict get $used $name] listed_kind cell
        if {$listed_kind ne $kind} { miss "$name is listed as $listed_kind, planned $kind" }
        if {$kind eq "tie"} { miss "$name is a tie, listed as used" }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { miss "$name is missing"; continue }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { miss "$name is $actual, planned $master" }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        miss "$name stands at [place_text $at_x $at_y [$inst getOrient]], planned [place_text $x $y $orient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "$name is [$inst getPlacementStatus], not fixed" }
    if {$is_used && $kind ne "tie"} {
        lappend used_insts [list $name $kind $inst]
    } else {
        if {![$inst isDoNotTouch]} { miss "$name is not kept from optimization" }
    }
    foreach iterm [$inst getITerms] {
        if {$is_used && $kind ne "tie"} break
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$kind eq "tie"} {
                if {$net eq "NULL" || ![$net isDoNotTouch]} { miss "$name/$pin drives no net kept from optimization" }
                continue
            }
            if {$kind in {flop rflop}} continue
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                miss "$name/$pin is not open: it drives [$net getName]"
            }
            continue
        }
        if {$kind in {flop rflop}} {
            switch $pin {
                D {
                    if {[tie_output $net] ne "LO"} { miss "$name/D is not tied low" }
                }
                RESET_B {
                    if {[tie_output $net] ne "HI"} { miss "$name/RESET_B is not tied high" }
                }
                CLK {
                    if {[catch {clock_source $iterm} source] || $source ne {core_clk rise}} {
                        miss "$name/CLK is not on the rising core_clk"
                    }
                }
                SCE {
                    if {[source_port $iterm] ne "scan_en"} { miss "$name/SCE is not on scan_en" }
                }
                SCD {
                    if {$net eq "NULL"} { miss "$name/SCD is on no chain" }
                }
            }
            continue
        }
        if {$net eq "NULL"} {
            miss "$name/$pin is not tied (open)"
        } elseif {[tie_output $net] eq ""} {
            miss "$name/$pin is not tied (on [$net getName])"
        }
    }
    set box [$inst getBBox]
    lappend found [list $name $kind $group [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                       [expr {[microns [$box dx]] * [microns [$box dy]]}] $actual]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        miss "[$inst getName] is not in the plan"
    }
}
foreach name [dict keys $used] {
    if {![dict exists $planned $name]} { miss "$name, listed as used, is not a spare of the plan" }
}

# used spares: each input off its tie, the output loaded, and a flop still
# on core_clk, scan_en and its chain, with a used reset flop on the core reset
if {$listed} {
    set chain_of [dict create]
    set chain_lengths [dict create]
    if {[catch {scan_chains} chains]} {
        miss "the scan chains cannot be traced: $chains"
        set chains {}
    }
    foreach chain $chains {
        lassign $chain port clock members
        regexp {\[(\d+)\]} $port -> index
        dict set chain_lengths $index [llength $members]
        foreach member $members { dict set chain_of [$member getName] $index }
    }
    set reference $::env(SPARE_CHAINS)
    set channel [open $reference]
    set expected [dict create]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\d+) (\d+)} $line -> index length]} continue
        dict set expected $index $length
    }
    close $channel
    if {![dict size $expected]} { miss "$reference holds no chain length" }
    dict for {index length} $expected {
        set now [expr {[dict exists $chain_lengths $index] ? [dict get $chain_lengths $index] : 0}]
        if {$now != $length} { miss "chain $index holds $now flops, $length in $reference" }
    }
    dict for {index length} $chain_lengths {
        if {![dict exists $expected $index]} { miss "chain $index is not in $reference" }
    }
    puts "spares: chains of [join [dict values $chain_lengths] /] flops, [join [dict values $expected] /] in $reference"
}

# The core reset is found as the source that most reset flops on core_clk
# share, since the reset synchronizer's output passes the test mode mux.
set core_reset {}
if {[llength [lsearch -all -index 1 $used_insts rflop]]} {
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![is_scan_flop $inst] || [$inst findITerm RESET_B] eq "NULL"} continue
        if {[catch {clock_source [$inst findITerm CLK]} source] || $source ne {core_clk rise}} continue
        dict incr roots [signal_root [[$inst findITerm RESET_B] getNet]]
    }
    set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    puts "spares: the core reset reaches its flops from [lindex $core_reset 0][expr {[lindex $core_reset 1] ? ", inverted" : ""}]"
}

foreach entry $used_insts {
    lassign $entry name kind inst
    lassign [dict get $used $name] listed_kind cell
    set inputs {}
    set tied {}
    set notes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind in {flop rflop}} {
            switch $pin {
                D {
                    if {$net eq "NULL"} {
                        miss "$name/D is open"
                    } elseif {[tie_output $net] ne ""} {
                        miss "$name is used, but its D is still tied"
                    }
                }
                RESET_B {
                    set root [signal_root $net]
                    if {[tie_output $net] ne ""} {
                        miss "$name/RESET_B is still on its tie"
                    } elseif {$root ne $core_reset} {
                        miss "$name/RESET_B is not on the core reset (it comes from [expr {[llength $root] ? [lindex $root 0] : "nothing"}])"
                    }
                }
                CLK {
                    if {[catch {clock_source $iterm} source] || $source ne {core_clk rise}} {
                        miss "$name/CLK is not on the rising core_clk"
                    }
                }
                SCE {
                    if {[source_port $iterm] ne "scan_en"} { miss "$name/SCE is not on scan_en" }
                }
                SCD {
                    if {![dict exists $chain_of $name]} {
                        miss "$name is on no scan chain"
                    } else {
                        lappend notes "chain [dict get $chain_of $name]"
                    }
                }
            }
            continue
        }
        if {$net eq "NULL"} {
            miss "$name/$pin is open"
        } elseif {[tie_output $net] ne ""} {
            lappend tied $pin
        } else {
            lappend inputs $pin
        }
    }
    if {$kind ni {flop rflop}} {
        if {![llength $inputs]} {
            miss "$name is used, but every input is still tied"
        } elseif {[llength $tied]} {
            lappend notes "[join $tied ", "] still tied"
        }
    }

    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
        if {$kind in {flop rflop}} {
            set loads [function_loads $net]
        } else {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} { miss "$name/[[$output getMTerm] getName] drives no load" }
    puts [format "spares: used %s %s for %s, input %s, output on %s with %d loads%s" $name $kind $cell \
        [expr {$kind in {flop rflop} ? "D" : [llength $inputs] ? [join $inputs ", "] : "none"}] \
        [expr {$net eq "NULL" ? "no net" : [$net getName]}] $loads \
        [expr {[llength $notes] ? ", [join $notes ", "]" : ""}]]
}

# the spares by group, kind and place; each cell in the log
set kind_master [dict create]
foreach {kind master count} $spare_kinds { dict set kind_master $kind $master }
dict set kind_master tie $spare_tie_master
set kinds [dict keys $kind_master]
set groups [dict create]
foreach spare $found {
    lassign $spare name kind group x y area master
    puts [format "spare cell: %s %s %s (%.2f, %.2f)" $name $kind $master $x $y]
    dict lappend groups $group $spare
}
set total_area 0.0
set kind_counts [dict create]
set kind_areas [dict create]
foreach kind $kinds {
    dict set kind_counts $kind 0
    dict set kind_areas $kind 0.0
}
dict for {group spares} $groups {
    set xs [lmap spare $spares { lindex $spare 3 }]
    set ys [lmap spare $spares { lindex $spare 4 }]
    set counts [dict create]
    foreach spare $spares {
        lassign $spare name kind group x y area
        dict incr counts $kind
        dict incr kind_counts $kind
        dict set kind_areas $kind [expr {[dict get $kind_areas $kind] + $area}]
        set total_area [expr {$total_area + $area}]
    }
    set text [join [lmap kind $kinds { if {![dict exists $counts $kind]} continue; format "%d %s" [dict get $counts $kind] $kind }] ", "]
    puts [format "spares: group %s at (%.1f, %.1f) to (%.1f, %.1f): %s" $group \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $text]
}
foreach kind $kinds {
    puts [format "spares: %-5s %-26s %4d cells %8.1f um2" $kind [dict get $kind_master $kind] [dict get $kind_counts $kind] [dict get $kind_areas $kind]]
}
puts [format "spares: %d cells in %d groups, %.1f um2" [llength $found] [dict size $groups] $total_area]

# reach: for each unit, the nearest spare of each kind from every register,
# and the register places at which a whole change lies within the reach
set registers [spare_unit_registers]
set laid [dict create]
set free [dict create]
dict for {group spares} $groups {
    dict set laid $group [lmap spare $spares { list [lindex $spare 1] [lindex $spare 3] [lindex $spare 4] }]
    set left [lmap spare $spares {
        if {[dict exists $used [lindex $spare 0]]} continue
        list [lindex $spare 1] [lindex $spare 3] [lindex $spare 4]
    }]
    if {[llength $left]} { dict set free $group $left }
}
set boxes [dict create]
dict for {group spares} $free { dict set boxes $group [spare_group_box $spares] }
set lost {}
set gate_kinds [lmap {kind master count} $spare_kinds { set kind }]

dict for {unit places} [lsort -stride 2 -index 0 $registers] {
    set nearest [dict create]
    foreach kind $gate_kinds { dict set nearest $kind {} }
    foreach place $places {
        set ranked [lsort -real -index 0 [lmap {group box} $boxes { list [spare_box_distance $box $place] $group }]]
        set best [dict create]
        foreach kind $gate_kinds { dict set best $kind inf }
        foreach entry $ranked {
            lassign $entry bound group
            if {$bound >= [tcl::mathfunc::max {*}[dict values $best]]} break
            foreach spare [dict get $free $group] {
                lassign $spare kind x y
                if {![dict exists $best $kind]} continue
                set d [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$d < [dict get $best $kind]} { dict set best $kind $d }
            }
        }
        foreach kind $gate_kinds { dict lappend nearest $kind [dict get $best $kind] }
    }
    set distances {}
    foreach kind $gate_kinds {
        set sorted [lsort -real [dict get $nearest $kind]]
        lappend distances [format "%s %.0f/%.0f" $kind [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    puts [format "spares: %s, %d registers, nearest %sspare at the worst/typical register (um): %s" \
        $unit [llength $places] [expr {$listed ? "free " : ""}] [join $distances ", "]]

    set thin [dict get [spare_thin_registers [dict create $unit $places]] $unit]
    lassign [spare_coverage $unit $thin [dict values $laid] $spare_reach] covered uncovered
    set held [spare_unit_held $unit [llength $covered] [llength $thin]]
    set exempt [expr {$unit in $spare_exempt ? ", not held to release 1.2's change" : ""}]
    set left ""
    if {$listed} {
        set still [llength [lindex [spare_coverage $unit $covered [dict values $free] $spare_reach] 0]]
        set left ", $still of them on the free spares"
        if {[llength $covered] && !$still && $unit ni $spare_exempt} { lappend lost $unit }
    }
    puts [format "spares: %s, a whole change within %.0f um at %d of %d register places (10 um squares)%s%s" \
        $unit $spare_reach [llength $covered] [llength $thin] $left $exempt]
    if {!$held && $unit ni $spare_exempt} {
        miss [format "%s finds a whole change of release 1.2's size within %.0f um of none of its %d register places" \
            $unit $spare_reach [llength $thin]]
    }
}

if {$listed} {
    set spare_count [llength [lsearch -all -not -index 1 $found tie]]
    puts "spares: [llength $used_insts] used, [expr {$spare_count - [llength $used_insts]}] free"
    if {[llength $lost]} {
        puts "spares: no longer a whole change within [format %.0f $spare_reach] um on the free spares: [join $lost ", "]"
    } else {
        puts "spares: every unit that held a whole change within [format %.0f $spare_reach] um holds one on the free spares"
    }
}

foreach failure $failures { puts "spares: FAIL $failure" }
if {[llength $failures]} { error "spares: [llength $failures] misses in $database" }
puts "spares: $database holds the spare plan, each unit within reach of release 1.2's change"
