# Spare cells for metal-only changes (Specification of lamp_detector,
# section Spare cells). The place stage plans groups of spare gates and
# flops after global placement, lays each group out on free sites at its
# anchor, fixes it there and writes the plan beside the database; the spare
# report checks every later database against that plan.

# The kinds of a group, each with its cell and its count. The flops are
# scan flops, so that the stitch puts them into the core_clk chains; one of
# each group has an asynchronous reset, held off by the group's tie high, for
# registers that the core reset clears.
set spare_kinds {
    flop  sky130_fd_sc_hd__sdfxtp_1 1
    rflop sky130_fd_sc_hd__sdfrtp_1 1
    nand2 sky130_fd_sc_hd__nand2_1  5
    nor2  sky130_fd_sc_hd__nor2_1   5
    o21ai sky130_fd_sc_hd__o21ai_1  4
    a22oi sky130_fd_sc_hd__a22oi_1  2
    inv   sky130_fd_sc_hd__inv_1    4
    buf   sky130_fd_sc_hd__buf_2    2
}
set spare_tie_master sky130_fd_sc_hd__conb_1

# Release 1.2's ECO mapped onto the kinds: its 5 flops, its 43 gates
# (56 cells of these kinds) and its 4 scan link buffers. A change of that
# size in any one unit must find these within the reach of one register of
# the unit. Flops of either kind count as flops. The sensor
# domain's units need no flops, since the spare flops run on core_clk.
set spare_need {flop 5 nand2 15 nor2 14 o21ai 11 a22oi 6 inv 10 buf 4}
set spare_sensor_units {sensor_fifo config_regs}

# The longest leg, in um, that a small cell drives to or from a spare within
# the slew budget (Specification, section Spare cells). The plan counts its
# laid-out spares within the reach less a margin for the registers, which
# legalization and the tree stage still move.
set spare_reach 140.0
set spare_margin 10.0

# The units that change most get groups of their own, spread over their
# registers, beside the groups spread over all the logic. At most 34
# groups, about 5,250 um2, keep the cell area under its goal with the hold
# buffers that the falling-edge FIFO writes saved.
set spare_focus {tracker 2 descriptor_output 2 labeler 2}
set spare_base_groups 11
set spare_most_groups 34

# The paths' own glue registers and the reset synchronizers are reported but
# not held to a change of release 1.2's size.
set spare_exempt {blob_path pixel_path core_reset_sync sns_reset_sync}

# The unit of a register from its name: the module under the pixel or blob
# path (a merge lane or classifier with its lane), the path's own glue, or
# a top-level module. Other cells give "".
proc spare_unit {name} {
    if {[string match spare_* $name]} { return "" }
    if {[regexp {^u_(pixel|blob)_path\.g_lane\\?\[(\d+)\\?\]\.u_([a-z0-9_]+)\.} $name -> path lane unit]} {
        return "$unit\[$lane\]"
    }
    if {[regexp {^u_(pixel|blob)_path\.u_([a-z0-9_]+)\.} $name -> path unit]} { return $unit }
    if {[regexp {^u_(pixel|blob)_path\.} $name -> path]} { return ${path}_path }
    if {[regexp {^u_([a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return ""
}

proc spare_is_register {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

# The frame summary's registers, which release 1.2 changed, are held as a
# unit of their own, since the next change of a summary field lands there.
set spare_summary {^u_blob_path\.u_(descriptor_output\.(active|pending)|tracker\.replaced)\\?\[}

# Registers of each unit with their places in um, as a dict unit -> list of
# {x y}, the spares' own flops left out.
proc spare_unit_registers {} {
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_register $inst]} continue
        set unit [spare_unit [$inst getName]]
        if {$unit eq ""} continue
        set box [$inst getBBox]
        set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        dict lappend units $unit $place
        if {[regexp $::spare_summary [$inst getName]]} { dict lappend units frame_summary $place }
    }
    return $units
}

# Items {x y weight} cut into parts of equal weight, across the longer side
# of their box each time, as the clock and enable trees split their sinks.
proc spare_split {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set total 0.0
    foreach item $sorted { set total [expr {$total + [lindex $item 2]}] }
    set first [expr {$parts / 2}]
    set target [expr {$total * $first / $parts}]
    set sum 0.0
    set cut 0
    foreach item $sorted {
        if {$sum >= $target} break
        set sum [expr {$sum + [lindex $item 2]}]
        incr cut
    }
    set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
    concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# The anchor of a part: the place of its item nearest to its weighted
# centre, so that an anchor always stands among cells.
proc spare_anchor {items} {
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach item $items {
        lassign $item x y w
        set sx [expr {$sx + $x * $w}]
        set sy [expr {$sy + $y * $w}]
        set sw [expr {$sw + $w}]
    }
    set cx [expr {$sx / $sw}]
    set cy [expr {$sy / $sw}]
    set best {}
    set least inf
    foreach item $items {
        set d [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
        if {$d < $least} {
            set least $d
            set best [lrange $item 0 1]
        }
    }
    return $best
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_box_distance {box place} {
    lassign $box x0 y0 x1 y1
    lassign $place x y
    expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}
}

# The box around a group's spares, each {kind x y} in um.
proc spare_group_box {spares} {
    set xs [lmap spare $spares { lindex $spare 1 }]
    set ys [lmap spare $spares { lindex $spare 2 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# The kinds of which a unit finds fewer within reach than release 1.2's
# change needs, as {kind have need} lists.
proc spare_shortfall {counts {unit ""}} {
    set short {}
    dict for {kind need} $::spare_need {
        if {$kind eq "flop" && $unit in $::spare_sensor_units} continue
        set have [dict get $counts $kind]
        if {$kind eq "flop" && [dict exists $counts rflop]} { incr have [dict get $counts rflop] }
        if {$have < $need} { lappend short [list $kind $have $need] }
    }
    return $short
}

# The spares of each kind within the reach of one place. groups is a list
# of lists of {kind x y} in um, boxes their boxes.
proc spare_place_counts {place groups boxes reach} {
    set counts [dict create]
    foreach {kind master count} $::spare_kinds { dict set counts $kind 0 }
    lassign $place px py
    foreach spares $groups box $boxes {
        if {[spare_box_distance $box $place] > $reach} continue
        foreach spare $spares {
            lassign $spare kind x y
            if {![dict exists $counts $kind]} continue
            if {abs($x - $px) + abs($y - $py) <= $reach} { dict incr counts $kind }
        }
    }
    return $counts
}

# The places of a unit at which a whole change of release 1.2's size lies
# within reach, and those at which it does not, as {covered uncovered}.
proc spare_coverage {unit places groups reach} {
    set boxes [lmap spares $groups { spare_group_box $spares }]
    set covered {}
    set uncovered {}
    foreach place $places {
        if {[llength [spare_shortfall [spare_place_counts $place $groups $boxes $reach] $unit]]} {
            lappend uncovered $place
        } else {
            lappend covered $place
        }
    }
    list $covered $uncovered
}

# Whether a unit is held: a whole change within reach of one of its places.
proc spare_unit_held {unit covered total} {
    expr {$covered >= 1}
}

# Registers of each unit, one on each 10 um square, so that the plan's
# search stays quick.
proc spare_thin_registers {registers} {
    set thin [dict create]
    dict for {unit places} $registers {
        set seen [dict create]
        foreach place $places {
            set key [expr {int([lindex $place 0] / 10)}],[expr {int([lindex $place 1] / 10)}]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            dict lappend thin $unit $place
        }
    }
    return $thin
}

# The plan: groups spread over all the logic by cell area, groups spread
# over the registers of each unit that changes most, and then one group at a
# time for the units at none of whose registers a change of release 1.2's
# size finds its spares within reach, counted on the laid-out cells. Such a
# group stands at the register of a short unit that most short units reach,
# where most spares already lie. Returns each group's anchor, in um, with
# its cells as spare_layout gives them.
proc spare_plan {} {
    set block [ord::get_db_block]
    set logic {}
    set focus [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend logic [list $x $y $area]
        if {[spare_is_register $inst] && [dict exists $::spare_focus [spare_unit [$inst getName]]]} {
            dict lappend focus [spare_unit [$inst getName]] [list $x $y $area]
        }
    }
    set anchors {}
    foreach part [spare_split $logic $::spare_base_groups] { lappend anchors [spare_anchor $part] }
    dict for {unit groups} $::spare_focus {
        foreach part [spare_split [dict get $focus $unit] $groups] { lappend anchors [spare_anchor $part] }
    }

    spare_row_table
    set masters [lmap cell [spare_group_cells g] { lindex $cell 2 }]
    set kinds [lmap cell [spare_group_cells g] { lindex $cell 1 }]
    set plan {}
    set laid {}
    foreach anchor $anchors {
        set cells [spare_layout $anchor $masters]
        lappend plan [list $anchor $cells]
        lappend laid [spare_laid $kinds $cells]
    }

    set registers [spare_unit_registers]
    set thin [spare_thin_registers $registers]
    set reach [expr {$::spare_reach - $::spare_margin}]
    while {1} {
        set short [dict create]
        set uncovered_of [dict create]
        dict for {unit places} $thin {
            if {$unit in $::spare_exempt} continue
            lassign [spare_coverage $unit $places $laid $reach] covered uncovered
            if {![spare_unit_held $unit [llength $covered] [llength $places]]} {
                dict set short $unit [list [llength $covered] [llength $places]]
                dict set uncovered_of $unit $uncovered
            }
        }
        if {![dict size $short]} break
        if {[llength $plan] >= $::spare_most_groups} {
            puts "spares: the plan stops at [llength $plan] groups with units short of release 1.2's change: [dict keys $short]"
            break
        }

        # The next group stands at the uncovered place that the most short
        # units reach, and of those where most spares already lie within
        # reach, so that a place fills up to a whole change before the next
        # one starts. Candidates are taken on a 30 um grid.
        set candidates [dict create]
        dict for {unit places} $uncovered_of {
            foreach place $places {
                dict set candidates [expr {int([lindex $place 0] / 30)}],[expr {int([lindex $place 1] / 30)}] $place
            }
        }
        set boxes [lmap spares $laid { spare_group_box $spares }]
        set best {}
        set best_score {}
        foreach place [dict values $candidates] {
            set reached 0
            dict for {unit places} $uncovered_of {
                foreach other $places {
                    if {[spare_distance $place $other] <= $reach} { incr reached; break }
                }
            }
            set present [tcl::mathop::+ 0 {*}[dict values [spare_place_counts $place $laid $boxes $reach]]]
            set score [list $reached $present]
            if {$best_score eq "" || [lindex $score 0] > [lindex $best_score 0]
                || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
                set best_score $score
                set best $place
            }
        }
        set best_count [lindex $best_score 0]
        puts [format "spares: %d units short of release 1.2's change within %.0f um (%s), a group at (%.1f, %.1f) for %d of them" \
            [dict size $short] $reach [join [dict keys $short] ", "] {*}$best $best_count]
        set cells [spare_layout $best $masters]
        lappend plan [list $best $cells]
        lappend laid [spare_laid $kinds $cells]
    }
    return $plan
}

# A laid-out group as {kind x y} in um, each at its cell's centre.
proc spare_laid {kinds cells} {
    set db [ord::get_db]
    lmap kind $kinds cell $cells {
        lassign $cell master x y orient
        set size [$db findMaster $master]
        list $kind [microns [expr {$x + [$size getWidth] / 2}]] [microns [expr {$y + [$size getHeight] / 2}]]
    }
}

# Layout of the groups
# A group's cells stand side by side in two rows next to its anchor, in the
# order of the kinds. The tie cell stands within the second row with a free
# site on each side (npc.2) and a spare cell beyond each, so that no other
# cell can abut it. Taps and cells placed before are passed by, so a group
# needs no free run of its own width.
proc spare_row_table {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
    }
    set ::spare_rows [lsort -integer -index 0 $rows]
    set ::spare_taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc spare_free {y x0 x1} {
    if {![dict exists $::spare_taken $y]} { return 1 }
    foreach span [dict get $::spare_taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

# The start of each block in one row from x on, each on the next free sites;
# empty if the row ends first. A block is a list of {master offset width}
# that stands together.
proc spare_pack {row x blocks} {
    lassign $row y xmin xmax orient site
    set starts {}
    foreach block $blocks {
        lassign [lindex $block end] master offset width
        set size [expr {$offset + $width}]
        while {![spare_free $y $x [expr {$x + $size}]]} { incr x $site }
        if {$x + $size > $xmax} { return {} }
        lappend starts $x
        incr x $size
    }
    return $starts
}

# The blocks of a row's cells: one a cell, but the tie, which stands in a
# block with a free site each side and the cell after it.
proc spare_blocks {masters} {
    set db [ord::get_db]
    set blocks {}
    set open {}
    foreach master $masters {
        set width [[$db findMaster $master] getWidth]
        if {$master eq $::spare_tie_master} {
            set open [list [list $master 460 $width]]
            continue
        }
        if {[llength $open]} {
            lappend open [list $master [expr {[lindex $open 0 1] + [lindex $open 0 2] + 460}] $width]
            lappend blocks $open
            set open {}
        } else {
            lappend blocks [list [list $master 0 $width]]
        }
    }
    if {[llength $open]} { error "spares: the tie ends its row" }
    return $blocks
}

proc spare_blocks_width {blocks} {
    set total 0
    foreach block $blocks {
        lassign [lindex $block end] master offset width
        incr total [expr {$offset + $width}]
    }
    return $total
}

# Sites for a group's cells: the first half of its kinds in the row nearest
# the anchor, the rest with the tie amid them in the next row that has room,
# each row's part centred on the anchor where it fits. Returns {master x y
# orient} for each cell, in the order of the masters given, in dbu.
proc spare_layout {anchor masters} {
    set db [ord::get_db]
    set ax [dbu [lindex $anchor 0]]
    set ay [dbu [lindex $anchor 1]]
    set gates [lsearch -all -inline -not -exact $masters $::spare_tie_master]
    set total 0
    foreach master $gates { incr total [[$db findMaster $master] getWidth] }
    set half 0
    set split 0
    foreach master $gates {
        if {$half >= $total / 2} break
        incr half [[$db findMaster $master] getWidth]
        incr split
    }
    set second [lrange $gates $split end]
    set middle [expr {[llength $second] / 2}]
    set parts [list [lrange $gates 0 [expr {$split - 1}]] \
                    [concat [lrange $second 0 [expr {$middle - 1}]] [list $::spare_tie_master] [lrange $second $middle end]]]

    set ranked [lsort -integer -index 0 [lmap row $::spare_rows {
        if {[lindex $row 1] > $ax || [lindex $row 2] < $ax} continue
        list [expr {abs([lindex $row 0] + [lindex $row 5] / 2 - $ay)}] $row
    }]]
    set placed {}
    set used {}
    foreach part $parts {
        set blocks [spare_blocks $part]
        set size [spare_blocks_width $blocks]
        set done 0
        foreach entry $ranked {
            set row [lindex $entry 1]
            lassign $row y xmin xmax orient site
            if {$y in $used} continue
            set starts {}
            foreach shift {0 1 2 3} {
                set x [expr {min(max($ax - $size / 2 - $shift * $size, $xmin), $xmax - $size)}]
                set x [expr {$xmin + (($x - $xmin) / $site) * $site}]
                set starts [spare_pack $row $x $blocks]
                if {[llength $starts]} break
            }
            if {![llength $starts]} continue
            foreach block $blocks start $starts {
                foreach cell $block {
                    lassign $cell master offset width
                    lappend placed [list $master [expr {$start + $offset}] $y $orient]
                }
                lassign [lindex $block end] master offset width
                dict lappend ::spare_taken $y [list $start [expr {$start + $offset + $width}]]
            }
            lappend used $y
            set done 1
            break
        }
        if {!$done} { error "spares: no room for a group at ([lindex $anchor 0], [lindex $anchor 1])" }
    }

    # back into the order of the masters given
    set cells {}
    foreach master $masters {
        set index [lsearch -index 0 $placed $master]
        lappend cells [lindex $placed $index]
        set placed [lreplace $placed $index $index]
    }
    return $cells
}

# The cells of one group in layout order: its kinds, then its tie.
proc spare_group_cells {group} {
    set cells {}
    foreach {kind master count} $::spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${group}_$kind$index $kind $master]
        }
    }
    lappend cells [list spare_${group}_tie tie $::spare_tie_master]
    return $cells
}

# The net that feeds the scan enables of the flops: the output of the
# enable's port buffer.
proc spare_enable_net {} {
    set loads [[port_net scan_en] getITerms]
    if {[llength $loads] != 1} { error "spares: scan_en has [llength $loads] loads, not its port buffer alone" }
    set buffer [[lindex $loads 0] getInst]
    [$buffer findITerm [lindex [repeater_output [[$buffer getMaster] getName]] 0]] getNet
}

# Creates the groups of the plan after global placement: each cell fixed on
# its site, every input of a gate and each flop's D on its group's tie low,
# each flop on core_clk and the scan enable. The gates, the ties and their
# nets are kept from optimization here; the flops only once the stitch and
# the enable tree have connected them, since a kept cell's pins cannot be
# connected again. Writes the plan, one cell a line, and returns
# the groups.
proc place_spares {plan_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set plan [spare_plan]
    set clock [port_net core_clk]
    set enable [spare_enable_net]
    set channel [open $plan_file w]
    puts $channel "# spare cells of the plan: name kind master group x y (dbu) orient"
    set groups {}
    set index 0
    foreach entry $plan {
        lassign $entry anchor places
        set group [format g%02d $index]
        lappend groups $group
        set cells [spare_group_cells $group]
        set low [odb::dbNet_create $block spare_${group}_low]
        set high [odb::dbNet_create $block spare_${group}_high]
        foreach cell $cells place $places {
            lassign $cell name kind master
            lassign $place master x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$kind eq "tie"} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
            } elseif {$kind in {flop rflop}} {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $enable
                if {$kind eq "rflop"} { [$inst findITerm RESET_B] connect $high }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { $iterm connect $low }
                }
            }
            if {$kind ni {flop rflop}} { set_dont_touch $name }
            puts $channel [list $name $kind $master $group $x $y $orient]
        }
        set_dont_touch [$low getName]
        set_dont_touch [$high getName]
        incr index
    }
    close $channel
    return $groups
}

# The plan as written by place_spares: a list of {name kind master group x
# y orient}.
proc read_spare_plan {plan_file} {
    set channel [open $plan_file]
    set plan {}
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lappend plan $line
    }
    close $channel
    return $plan
}

# Spare flops by name, which the place stage keeps once they are stitched,
# and the tree stage frees for the tree builder and keeps again after it.
proc spare_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || ![spare_is_register $inst]} continue
        $inst getName
    }
}
