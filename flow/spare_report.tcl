# Spare cells of a database against the plan that the place stage wrote:
# each group with its kinds and place, and a miss for each spare that is
# missing, resized, moved, loose, not tied, not open at its output or not
# kept from optimization, and for each unit at none of whose registers a
# change of release 1.2's size finds its spares within the reach. For each
# unit it reports the
# distance from its registers to the nearest spare of each kind, at its
# worst and its typical (median) register. SPARE_DB names the database
# (the placed one by default) and SPARE_PLAN the plan.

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

# the spares against the plan
set plan [read_spare_plan $plan_file]
if {![llength $plan]} { miss "the plan $plan_file lists no spare" }
set planned [dict create]
set found {}
foreach entry $plan {
    lassign $entry name kind master group x y orient
    dict set planned $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { miss "$name is missing"; continue }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { miss "$name is $actual, planned $master" }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        miss "$name stands at [place_text $at_x $at_y [$inst getOrient]], planned [place_text $x $y $orient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "$name is [$inst getPlacementStatus], not fixed" }
    if {![$inst isDoNotTouch]} { miss "$name is not kept from optimization" }
    foreach iterm [$inst getITerms] {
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
dict for {group spares} $groups {
    dict set laid $group [lmap spare $spares { list [lindex $spare 1] [lindex $spare 3] [lindex $spare 4] }]
}
set boxes [dict create]
dict for {group spares} $laid { dict set boxes $group [spare_group_box $spares] }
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
            foreach spare [dict get $laid $group] {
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
    puts [format "spares: %s, %d registers, nearest spare at the worst/typical register (um): %s" \
        $unit [llength $places] [join $distances ", "]]

    set thin [dict get [spare_thin_registers [dict create $unit $places]] $unit]
    lassign [spare_coverage $unit $thin [dict values $laid] $spare_reach] covered uncovered
    set held [spare_unit_held $unit [llength $covered] [llength $thin]]
    set exempt [expr {$unit in $spare_exempt ? ", not held to release 1.2's change" : ""}]
    puts [format "spares: %s, a whole change within %.0f um at %d of %d register places (10 um squares)%s" \
        $unit $spare_reach [llength $covered] [llength $thin] $exempt]
    if {!$held && $unit ni $spare_exempt} {
        miss [format "%s finds a whole change of release 1.2's size within %.0f um of none of its %d register places" \
            $unit $spare_reach [llength $thin]]
    }
}

foreach failure $failures { puts "spares: FAIL $failure" }
if {[llength $failures]} { error "spares: [llength $failures] misses in $database" }
puts "spares: $database holds the spare plan, each unit within reach of release 1.2's change"
