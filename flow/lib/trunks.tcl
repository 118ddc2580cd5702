# The router holds the trunk nets to the layer's spacing against other nets,
# not to their rule's. The clearance of twice the layer's spacing is
# therefore reserved by routing blockages in the band from the layer's
# spacing to twice it beside every trunk shape on met4 and met5, with the
# nets that reach into it routed again. No wire of another net fits between
# a trunk and its band. The blockages stand only while the router runs,
# because the sign-off's checks and the trunk report would read them as
# metal.

set trunk_layers {met4 met5}
set trunk_bin_size 25.0

# {layer xl yl xh yh} of each shape that a net's wire draws on the layers,
# via pads included
proc wire_boxes {net layers} {
    if {[$net getWire] eq "NULL"} { return {} }
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $layers} {
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} continue
            lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# layer spacing and the clearance of the trunk rule, in database units
proc layer_spacing {layer} {
    [[[ord::get_db] getTech] findLayer $layer] getSpacing
}

proc trunk_clearance {layer} {
    expr {2 * [layer_spacing $layer]}
}

# Trunk and port nets of both clocks, and their shapes on met4 and met5
# filed in square bins, with the pins of the clock ports among them.
proc collect_trunk_shapes {} {
    global trunk_shape trunk_bins trunk_net_names
    array unset trunk_shape
    array unset trunk_bins
    set trunk_net_names {}
    set size [dbu $::trunk_bin_size]
    set index 0
    foreach clock {core_clk sns_clk} {
        foreach {net role} [trunk_nets $clock] {
            lappend trunk_net_names [$net getName]
            set boxes [wire_boxes $net $::trunk_layers]
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        if {$layer in $::trunk_layers} {
                            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
                        }
                    }
                }
            }
            foreach box $boxes {
                lassign $box layer xl yl xh yh kind
                set trunk_shape([incr index]) [list [$net getName] $layer $xl $yl $xh $yh [expr {$kind ne "pin"}]]
                for {set i [expr {$xl / $size}]} {$i <= $xh / $size} {incr i} {
                    for {set j [expr {$yl / $size}]} {$j <= $yh / $size} {incr j} {
                        lappend trunk_bins($layer,$i,$j) $index
                    }
                }
            }
        }
    }
    if {!$index} { error "trunks: no trunk shape on met4 or met5" }
}

# Trunk shapes of a layer within reach of a box, as indices.
proc trunk_shapes_near {layer xl yl xh yh reach} {
    set size [dbu $::trunk_bin_size]
    set found {}
    for {set i [expr {($xl - $reach) / $size}]} {$i <= ($xh + $reach) / $size} {incr i} {
        for {set j [expr {($yl - $reach) / $size}]} {$j <= ($yh + $reach) / $size} {incr j} {
            if {[info exists ::trunk_bins($layer,$i,$j)]} { lappend found {*}$::trunk_bins($layer,$i,$j) }
        }
    }
    lsort -unique -integer $found
}

proc box_gap {xl yl xh yh axl ayl axh ayh} {
    expr {hypot(max(0, $xl - $axh, $axl - $xh), max(0, $yl - $ayh, $ayl - $yh))}
}

# Every shape of another owner on met4 and met5 nearer to a trunk shape than
# the reach of its layer, as {gap layer trunk owner movable x y box}, with
# the middle of the gap as its place. Movable owners are the nets whose wire
# the router can draw anew: not the trunks, supplies, pins or obstructions.
proc trunk_neighbours {reach_of} {
    set block [ord::get_db_block]
    set reach 0
    foreach layer $::trunk_layers { set reach [expr {max($reach, [{*}$reach_of $layer])}] }
    set found {}
    set visit {apply {{layer owner movable xl yl xh yh reach_of} {
        upvar found found
        set layer_reach [{*}$reach_of $layer]
        foreach index [trunk_shapes_near $layer $xl $yl $xh $yh $layer_reach] {
            lassign $::trunk_shape($index) trunk - axl ayl axh ayh drawn
            if {$trunk eq $owner || !$drawn} continue
            set gap [box_gap $xl $yl $xh $yh $axl $ayl $axh $ayh]
            if {$gap >= $layer_reach} continue
            set x [expr {(max($xl, $axl) + min($xh, $axh)) / 2.0}]
            set y [expr {(max($yl, $ayl) + min($yh, $ayh)) / 2.0}]
            lappend found [list $gap $layer $trunk $owner $movable $x $y [list $xl $yl $xh $yh]]
        }
    }}}

    # wires and vias
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set extent [$wire getBBox]
        if {$extent eq "NULL" || ![near_trunks $extent $reach]} continue
        set movable [expr {[$net getName] ni $::trunk_net_names}]
        foreach box [wire_boxes $net $::trunk_layers] {
            {*}$visit [lindex $box 0] [$net getName] $movable {*}[lrange $box 1 4] $reach_of
        }
    }

    # supplies
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $::trunk_layers} continue
                    {*}$visit $layer [$net getName] 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reach_of
                }
            }
        }
    }

    # ports
    foreach bterm [$block getBTerms] {
        set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $::trunk_layers} continue
                {*}$visit $layer $owner 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reach_of
            }
        }
    }

    # pins and obstructions of cells and macros
    foreach inst [$block getInsts] {
        if {![near_trunks [$inst getBBox] $reach]} continue
        foreach iterm [$inst getITerms] {
            set owner [expr {[$iterm getNet] eq "NULL" ? [$iterm getName] : [[$iterm getNet] getName]}]
            foreach {layer rect} [concat {*}[$iterm getGeometries]] {
                if {$layer eq "NULL" || [$layer getName] ni $::trunk_layers} continue
                {*}$visit [$layer getName] $owner 0 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $reach_of
            }
        }
        set transform [$inst getTransform]
        foreach box [[$inst getMaster] getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $::trunk_layers} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            {*}$visit [$layer getName] "obstruction of [$inst getName]" 0 \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $reach_of
        }
    }
    lsort -real -index 0 $found
}

proc near_trunks {extent reach} {
    foreach layer $::trunk_layers {
        if {[llength [trunk_shapes_near $layer [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax] $reach]]} {
            return 1
        }
    }
    return 0
}

proc band_reach {layer} {
    expr {[trunk_clearance $layer] + [layer_spacing $layer]}
}

# A box less a list of holes, as boxes.
proc subtract_boxes {box holes} {
    set pieces [list $box]
    foreach hole $holes {
        lassign $hole hxl hyl hxh hyh
        set next {}
        foreach piece $pieces {
            lassign $piece xl yl xh yh
            if {$hxl >= $xh || $hxh <= $xl || $hyl >= $yh || $hyh <= $yl} {
                lappend next $piece
                continue
            }
            if {$hxl > $xl} { lappend next [list $xl $yl $hxl $yh] }
            if {$hxh < $xh} { lappend next [list $hxh $yl $xh $yh] }
            set mxl [expr {max($xl, $hxl)}]
            set mxh [expr {min($xh, $hxh)}]
            if {$hyl > $yl} { lappend next [list $mxl $yl $mxh $hyl] }
            if {$hyh < $yh} { lappend next [list $mxl $hyh $mxh $yh] }
        }
        set pieces $next
    }
    return $pieces
}

# Blockages in the band beside every trunk shape, less the room within the
# layer's spacing of the trunks themselves and of the supplies, pins and
# obstructions near them, which no other wire may take anyway. Returns the
# nets other than the trunks with metal in the band or within the layer's
# spacing of it, which must be routed again.
proc reserve_trunk_clearance {} {
    collect_trunk_shapes
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set fixed [dict create]
    set crowding {}
    foreach neighbour [trunk_neighbours band_reach] {
        lassign $neighbour gap layer trunk owner movable x y box
        if {$movable} {
            lappend crowding $owner
        } else {
            dict lappend fixed $layer $box
        }
    }

    set ::trunk_blockages {}
    foreach index [array names ::trunk_shape] {
        lassign $::trunk_shape($index) net layer xl yl xh yh drawn
        if {!$drawn} continue
        set clearance [trunk_clearance $layer]
        set spacing [layer_spacing $layer]
        set near {}
        foreach other [trunk_shapes_near $layer $xl $yl $xh $yh [band_reach $layer]] {
            lappend near [lrange $::trunk_shape($other) 2 5]
        }
        if {[dict exists $fixed $layer]} {
            foreach box [dict get $fixed $layer] {
                if {[box_gap $xl $yl $xh $yh {*}$box] < [band_reach $layer]} { lappend near $box }
            }
        }
        set holes [lmap box $near {
            lassign $box axl ayl axh ayh
            list [expr {$axl - $spacing}] [expr {$ayl - $spacing}] [expr {$axh + $spacing}] [expr {$ayh + $spacing}]
        }]
        set band [list [expr {max($xl - $clearance, [$die xMin])}] [expr {max($yl - $clearance, [$die yMin])}] \
                       [expr {min($xh + $clearance, [$die xMax])}] [expr {min($yh + $clearance, [$die yMax])}]]
        set tech_layer [[$block getTech] findLayer $layer]
        foreach piece [subtract_boxes $band $holes] {
            lappend ::trunk_blockages [odb::dbObstruction_create $block $tech_layer {*}$piece]
        }
    }
    lsort -unique $crowding
}

proc release_trunk_clearance {} {
    foreach blockage $::trunk_blockages { odb::dbObstruction_destroy $blockage }
    set ::trunk_blockages {}
}

# The smallest clearance on each layer, and an error on any under the rule.
proc check_trunk_clearance {stage} {
    collect_trunk_shapes
    set neighbours [trunk_neighbours band_reach]
    set short 0
    foreach layer $::trunk_layers {
        set nearest [lsearch -inline -index 1 $neighbours $layer]
        if {![llength $nearest]} {
            puts [format "%s: no shape within %.2f um of a trunk on %s" $stage [microns [band_reach $layer]] $layer]
            continue
        }
        lassign $nearest gap - trunk owner - x y
        puts [format "%s: smallest trunk clearance on %s %.2f um at (%.2f, %.2f) between %s and %s" \
            $stage $layer [microns $gap] [microns $x] [microns $y] $trunk $owner]
    }
    foreach neighbour $neighbours {
        lassign $neighbour gap layer trunk owner movable x y
        if {$gap >= [trunk_clearance $layer]} continue
        puts [format "%s: trunk clearance %.3f um on %s at (%.2f, %.2f) between %s and %s, under %.2f um" \
            $stage [microns $gap] $layer [microns $x] [microns $y] $trunk $owner [microns [trunk_clearance $layer]]]
        incr short
    }
    if {$short} { error "$stage: $short trunk clearances under twice the layer's spacing" }
}
