# the next step of a grid, such as the rows' sites
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Standard-cell area of the netlist as it will stand after the scan swap,
# and the SRAM area, in square microns.
proc netlist_areas {} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_flop_with_twin [$master getName]]} {
            set master [$db findMaster [scan_twin [$master getName]]]
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# One row of SRAMs, west to east from x_start, with equal gaps up to x_end
# (less a site, as each macro is moved onto the site grid). With a gap after
# the last, the row ends short of x_end by one gap.
# at_top: the row hangs from y_edge, else it stands on it. Each top edge is
# moved to 0.8 um above a multiple of 6.9 um, away from the die edge.
proc place_sram_row {entries x_start x_end y_edge at_top gap_after_last} {
    set insts {}
    set widths 0.0
    foreach {role master orientation} $entries {
        set inst [find_sram $role $master]
        lappend insts $inst $orientation
        set widths [expr {$widths + [microns [[$inst getMaster] getWidth]]}]
    }
    set count [expr {[llength $entries] / 3}]
    set gaps [expr {$gap_after_last ? $count : $count - 1}]
    set gap [expr {($x_end - 0.46 - $x_start - $widths) / $gaps}]

    set x $x_start
    foreach {inst orientation} $insts {
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$at_top} {
            set top [expr {floor(($y_edge - 0.8) / 6.9) * 6.9 + 0.8}]
        } else {
            set top [expr {ceil(($y_edge + $height - 0.8) / 6.9) * 6.9 + 0.8}]
        }
        set y [expr {round(($top - $height) * 200) / 200.0}]
        place_macro -macro_name [$inst getName] -location [list [snap_up $x 0.46] $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $width + $gap}]
    }
    return [lmap {inst orientation} $insts { set inst }]
}

# Gaps between neighbours, and to a limit east of the row if one is given.
proc check_sram_gaps {insts least {east_limit ""}} {
    set previous ""
    foreach inst $insts {
        if {$previous ne ""} {
            set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            puts [format "floorplan: gap %s to %s %.2f um" [$previous getName] [$inst getName] $gap]
            if {$gap < $least} { error "floorplan: gap before [$inst getName] is $gap um, under $least" }
        }
        set previous $inst
    }
    if {$east_limit ne ""} {
        set gap [expr {$east_limit - [microns [[$previous getBBox] xMax]]}]
        puts [format "floorplan: gap to keep-out %.2f um" $gap]
        if {$gap < $least} { error "floorplan: gap to the keep-out is $gap um, under $least" }
    }
}

# Rows that reach into the box end at its west edge, so that no tap or
# cell lands inside it.
proc trim_rows {box_microns} {
    lassign $box_microns llx lly urx ury
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMax]] <= $lly || [microns [$box yMin]] >= $ury} continue
        if {[microns [$box xMax]] <= $llx} continue
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set sites [expr {int(([dbu $llx] - $x) / [$site getWidth])}]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
        }
    }
}

proc add_keepout {box_microns layers} {
    lassign $box_microns llx lly urx ury
    set block [ord::get_db_block]
    create_blockage -region $box_microns
    foreach name $layers {
        set layer [[[ord::get_db] getTech] findLayer $name]
        odb::dbObstruction_create $block $layer [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    }
    trim_rows $box_microns
}

proc build_power_grid {strap_center} {
    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS

    # met5 straps alternate every 50 um. The offset puts strap_center midway
    # between two of them, which leaves the clock trunk's corridor free.
    set core [[ord::get_db_block] getCoreArea]
    set offset [expr {fmod($strap_center - 25.0 - [microns [$core yMin]], 100.0)}]
    if {$offset < 0} { set offset [expr {$offset + 100.0}] }
    define_pdn_grid -name core
    add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 56.0 -offset 13.6
    add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 100.0 -offset $offset -extend_to_boundary
    add_pdn_connect -grid core -layers {met1 met4}
    add_pdn_connect -grid core -layers {met4 met5}

    # the SRAMs' met4 supply rings join the met5 straps that cross them
    define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary
    add_pdn_connect -grid sram -layers {met4 met5}

    pdngen -dont_add_pins
    add_supply_pins met5 10.0
}

# Supply pins where the straps of a layer meet the west and east die edges;
# sign-off feeds the grid there.
proc add_supply_pins {layer_name length} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set die [$block getDieArea]
    set reach [dbu $length]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
        set count 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                foreach {edge from to} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $reach}] \
                                            [$die xMax] [expr {[$die xMax] - $reach}] [$die xMax]] {
                    if {[$box xMin] > $edge || [$box xMax] < $edge} continue
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $layer $from [$box yMin] $to [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr count
                }
            }
        }
        if {!$count} { error "floorplan: no $layer_name strap of $name reaches the die edge" }
        puts "floorplan: $count supply pins on $name"
    }
}

# A signal pin as one placed shape, in microns, for pins that stand where an
# earlier layout had them.
proc pin_shape {name layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    set layer [[$block getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "floorplan: no layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus PLACED
}
