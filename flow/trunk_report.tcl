# TRUNK_DB names another routed database to report on.

set design_input route.odb
if {[info exists ::env(TRUNK_DB)]} { set design_input $::env(TRUNK_DB) }
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

set spef [file rootname $design_input]_trunks.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef

set tech [[ord::get_db] getTech]
set trunk_layers {met4 met5}
set load_limit 0.3
set slew_limit 0.5
# Wire below met4 only reaches the pins, and wire at the default width on
# met4 or met5 only tapers into a via.
set access_reach 10.0
set taper_reach 5.0

# {layer rule length} of each straight piece of a net's wire, rule 1 where
# the piece is drawn under the net's non-default rule
proc wire_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set point {}
    set ruled 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set point {}
            set ruled 0
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                set length [microns [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]]
                lappend pieces [list [[$decoder getLayer] getName] $ruled $length]
            }
            set point $next
        }
    }
    return $pieces
}

# {layer kind xl yl xh yh} of each shape that a net draws on the given
# layers, kind ruled or taper for a wire under the net's rule or not, and
# via for a via's pad.
proc drawn_shapes {net layers} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set kind [expr {[$path cget -rule] eq "NULL" ? "taper" : "ruled"}]
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $layers} {
                    lappend shapes [list $layer $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                lappend shapes [list $layer via [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $shapes
}

# The worst transition on the net at the slow corner.
proc slow_slew {net_name} {
    with_output_to_variable text [list report_check_types -max_slew -net $net_name -corner slow -verbose -digits 4]
    if {![regexp -line {^slew\s+([-0-9.]+)} $text -> slew]} { error "trunk: no slew reported for $net_name" }
    return $slew
}

set failures 0
proc fail {net text} {
    puts "trunk: FAIL [$net getName]: $text"
    incr ::failures
}

# nets to measure
set block [ord::get_db_block]
set measured {}
foreach clock {core_clk sns_clk} {
    foreach {net role} [trunk_nets $clock] {
        lappend measured [list $clock $role $net]
    }
}

# drawn shapes of the measured nets
# Each shape is filed in square bins under its box widened by the search
# reach, so that a neighbour looks only at the trunk shapes of its own bins.
# A neighbour beyond the reach is not reported.
set reach [dbu 25.0]
set bin_size [dbu 50.0]
proc bins {low high} {
    set first [expr {int(floor(double($low) / $::bin_size))}]
    set last [expr {int(floor(double($high) / $::bin_size))}]
    set range {}
    for {set bin $first} {$bin <= $last} {incr bin} { lappend range $bin }
    return $range
}

set shape_count 0
foreach entry $measured {
    set net [lindex $entry 2]
    set name [$net getName]
    set drawn($name) {}
    if {[$net getWire] eq "NULL"} continue
    if {[catch {drawn_shapes $net $trunk_layers} shapes]} {
        set unreadable($name) $shapes
        continue
    }
    set drawn($name) $shapes
    foreach shape $shapes {
        lassign $shape layer kind xl yl xh yh
        set index [incr shape_count]
        set owner($index) $name
        set box($index) [list $xl $yl $xh $yh]
        foreach i [bins [expr {$xl - $reach}] [expr {$xh + $reach}]] {
            foreach j [bins [expr {$yl - $reach}] [expr {$yh + $reach}]] {
                lappend filed($layer,$i,$j) $index
                set searched($i,$j) 1
            }
        }
    }
}

proc near_trunk {xl yl xh yh} {
    foreach i [bins $xl $xh] {
        foreach j [bins $yl $yh] {
            if {[info exists ::searched($i,$j)]} { return 1 }
        }
    }
    return 0
}

# Keeps, for each measured net and layer, the nearest shape of another
# owner as {gap x y owner}, with the middle of the gap as its place.
proc neighbour {layer name xl yl xh yh} {
    incr ::neighbour_count
    foreach i [bins $xl $xh] {
        foreach j [bins $yl $yh] {
            if {![info exists ::filed($layer,$i,$j)]} continue
            foreach index $::filed($layer,$i,$j) {
                if {$::owner($index) eq $name} continue
                lassign $::box($index) axl ayl axh ayh
                set dx [expr {max(0, $xl - $axh, $axl - $xh)}]
                set dy [expr {max(0, $yl - $ayh, $ayl - $yh)}]
                set gap [expr {hypot($dx, $dy)}]
                if {$gap > $::reach} continue
                set key $::owner($index),$layer
                if {[info exists ::closest($key)] && [lindex $::closest($key) 0] <= $gap} continue
                set x [expr {$xl > $axh ? ($xl + $axh) / 2.0 : ($xh < $axl ? ($xh + $axl) / 2.0 : (max($xl, $axl) + min($xh, $axh)) / 2.0)}]
                set y [expr {$yl > $ayh ? ($yl + $ayh) / 2.0 : ($yh < $ayl ? ($yh + $ayl) / 2.0 : (max($yl, $ayl) + min($yh, $ayh)) / 2.0)}]
                set ::closest($key) [list $gap $x $y $name]
            }
        }
    }
}

# neighbours: wires and vias of every net
set neighbour_count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [$wire getBBox]
    if {$extent eq "NULL" || ![near_trunk [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]} continue
    foreach shape [drawn_shapes $net $trunk_layers] {
        neighbour {*}[lreplace $shape 1 1 [$net getName]]
    }
}

# power and ground
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![near_trunk [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in $trunk_layers} {
                        neighbour $layer [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] in $trunk_layers} {
                neighbour [[$sbox getTechLayer] getName] [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# ports
foreach bterm [$block getBTerms] {
    set name [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer in $trunk_layers} {
                neighbour $layer $name [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
            }
        }
    }
}

# pins and obstructions of the cells and macros drawn on these layers
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists drawn_master($master_name)]} {
        set drawn_master($master_name) 0
        foreach master_box [$master getObstructions] {
            set layer [$master_box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $trunk_layers} { set drawn_master($master_name) 1 }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach master_box [$mpin getGeometry] {
                    set layer [$master_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $trunk_layers} { set drawn_master($master_name) 1 }
                }
            }
        }
    }
    if {!$drawn_master($master_name)} continue
    set extent [$inst getBBox]
    if {![near_trunk [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]} continue
    foreach iterm [$inst getITerms] {
        set name [expr {[$iterm getNet] eq "NULL" ? [$iterm getName] : [[$iterm getNet] getName]}]
        foreach {layer rect} [concat {*}[$iterm getGeometries]] {
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            neighbour [$layer getName] $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    set transform [$inst getTransform]
    foreach master_box [$master getObstructions] {
        set layer [$master_box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
        set layer [$layer getName]
        set rect [odb::Rect]
        $rect init [$master_box xMin] [$master_box yMin] [$master_box xMax] [$master_box yMax]
        $transform apply $rect
        neighbour $layer "obstruction of [$inst getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# routing blockages
foreach obstruction [$block getObstructions] {
    set blockage [$obstruction getBBox]
    set layer [[$blockage getTechLayer] getName]
    if {$layer in $trunk_layers} {
        neighbour $layer blockage [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]
    }
}
if {!$neighbour_count} { error "trunk: no shape of another net found near the trunks" }

foreach entry $measured {
    lassign $entry clock role net
    set name [$net getName]

    # layers
    set lengths {}
    set low_piece 0.0
    set taper 0.0
    foreach piece [wire_pieces $net] {
        lassign $piece layer ruled length
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {$layer ni $trunk_layers} {
            set low_piece [expr {max($low_piece, $length)}]
        } elseif {!$ruled} {
            set taper [expr {$taper + $length}]
        }
    }
    set layer_text [join [lmap {layer length} $lengths { format "%s %.1f um" $layer $length }] ", "]
    if {![dict size $lengths]} { set layer_text "no wire" }

    # width and spacing of the rule
    set rule [$net getNonDefaultRule]
    set rule_text "none"
    set doubled 0
    if {$rule ne "NULL"} {
        set doubled 1
        set rule_text [$rule getName]
        foreach layer_name $trunk_layers {
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                set doubled 0
                append rule_text " ($layer_name default)"
                continue
            }
            set width [microns [$layer_rule getWidth]]
            set spacing [microns [$layer_rule getSpacing]]
            append rule_text [format " (%s %.2f/%.2f um)" $layer_name $width $spacing]
            if {$width < 2 * [microns [$layer getWidth]] - 1e-6 || $spacing < 2 * [microns [$layer getSpacing]] - 1e-6} {
                set doubled 0
            }
        }
    }

    # load and transition
    set load [expr {[[get_nets $name] capacitance [sta::find_corner slow] max] * 1e12}]
    set slew [slow_slew $name]

    puts [format "trunk: %s %s %s: %s; rule %s; load %.3f pF; slew %.3f ns" \
        $clock $role $name $layer_text $rule_text $load $slew]
    if {![dict size $lengths]} { fail $net "not routed" }
    if {$low_piece > $access_reach} {
        fail $net [format "leaves met4 and met5 for %.1f um" $low_piece]
    }
    if {!$doubled} { fail $net "not at double width and spacing on met4 and met5" }
    if {$taper > $taper_reach} {
        fail $net [format "%.1f um on met4 and met5 at the default width" $taper]
    }
    if {$load > $load_limit} { fail $net [format "load %.3f pF over %.1f pF" $load $load_limit] }
    if {$slew >= $slew_limit} { fail $net [format "slew %.3f ns at or over %.1f ns" $slew $slew_limit] }

    # width and clearance as drawn
    # Every shape on met4 and met5 counts for the clearance, tapers and via
    # pads too. The width is that of the wire under the rule.
    if {[info exists unreadable($name)]} {
        fail $net "wire not readable: $unreadable($name)"
        continue
    }
    set ruled_count 0
    foreach layer_name $trunk_layers {
        set layer [$tech findLayer $layer_name]
        set shapes [lsearch -all -inline -index 0 $drawn($name) $layer_name]
        if {![llength $shapes]} continue
        set width_limit [expr {2 * [$layer getWidth]}]
        set clearance_limit [expr {2 * [$layer getSpacing]}]

        set narrowest {}
        foreach shape [lsearch -all -inline -index 1 $shapes ruled] {
            lassign $shape - - xl yl xh yh
            set width [expr {min($xh - $xl, $yh - $yl)}]
            if {![llength $narrowest] || $width < [lindex $narrowest 0]} {
                set narrowest [list $width [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}]]
            }
            incr ruled_count
        }
        set width_text "no wire under the rule"
        if {[llength $narrowest]} {
            set width_text [format "width %.2f um" [microns [lindex $narrowest 0]]]
        }
        set clearance_text [format "no other shape within %.1f um" [microns $reach]]
        if {[info exists closest($name,$layer_name)]} {
            lassign $closest($name,$layer_name) gap x y neighbour_name
            set clearance_text [format "clearance %.2f um at (%.2f, %.2f) to %s" \
                [microns $gap] [microns $x] [microns $y] $neighbour_name]
        }
        puts "trunk: $clock $role $name: $layer_name $width_text, $clearance_text"

        if {[llength $narrowest] && [lindex $narrowest 0] < $width_limit} {
            lassign $narrowest width x y
            fail $net [format "%s width %.3f um at (%.2f, %.2f), under %.2f um" \
                $layer_name [microns $width] [microns $x] [microns $y] [microns $width_limit]]
        }
        if {[info exists closest($name,$layer_name)] && [lindex $closest($name,$layer_name) 0] < $clearance_limit} {
            lassign $closest($name,$layer_name) gap x y neighbour_name
            fail $net [format "%s clearance %.3f um at (%.2f, %.2f) to %s, under %.2f um" \
                $layer_name [microns $gap] [microns $x] [microns $y] $neighbour_name [microns $clearance_limit]]
        }
    }
    if {!$ruled_count} { fail $net "no wire under the rule on met4 or met5 to measure" }
}

file delete $spef
if {$failures} { error "trunk: $failures failures" }
puts "trunk: every trunk and port net passes"
