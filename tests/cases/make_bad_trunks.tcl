# A copy of a routed database with one fault at the core_clk rise, the
# trunk net from the root up to the first level, on which the trunk report
# must fail. TRUNK_FAULT chooses the fault:
#
#   rule     the rise loses its non-default rule
#   narrow   the rule's met4 width falls to the layer's, so that the rise and
#            every other trunk wire on met4 is drawn 0.30 um wide
#   crowded  the signal net nearest to the rise's west edge gets a met4
#            branch that runs 10 um beside the rise at 0.30 um, the layer's
#            spacing but half the rule's
#
# TRUNK_SOURCE names the routed database and TRUNK_COPY the copy.

read_db $::env(TRUNK_SOURCE)
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

set block [ord::get_db_block]
set layer [[$block getTech] findLayer met4]
foreach {net role} [trunk_nets core_clk] {
    if {$role eq "rise"} { set rise $net }
}
set fault $::env(TRUNK_FAULT)

if {$fault eq "rule"} {
    $rise setNonDefaultRule NULL
    puts "bad trunks: [$rise getName] without its rule"

} elseif {$fault eq "narrow"} {
    set layer_rule [[$rise getNonDefaultRule] getLayerRule $layer]
    $layer_rule setWidth [$layer getWidth]
    puts "bad trunks: met4 width of [[$rise getNonDefaultRule] getName] set to [microns [$layer getWidth]] um"

} elseif {$fault eq "crowded"} {
    # tallest met4 piece of the rise
    set pieces [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set rise_box {}
    $pieces begin [$rise getWire]
    while {[$pieces next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {![llength $rise_box] || [$shape getDY] > [lindex $rise_box 3] - [lindex $rise_box 1]} {
            set rise_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {![llength $rise_box]} { error "bad trunks: no met4 wire on [$rise getName]" }
    lassign $rise_box x_min y_min x_max y_max

    # The branch starts at the signal net's met4 point nearest to the rise,
    # within 5 um west of it and 20 um below its top, and its centerline
    # stands the layer's spacing and half a width from the rise's edge.
    set reach [dbu 5.0]
    set top [expr {$y_max - [dbu 20.0]}]
    set width [$layer getWidth]
    set beside [expr {$x_min - [$layer getSpacing] - $width / 2}]
    set start {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set extent [[$net getWire] getBBox]
        if {[$extent xMax] < $x_min - $reach || [$extent xMin] > $x_min
            || [$extent yMax] < $y_min || [$extent yMin] > $top} continue
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_POINT || [$decoder getLayer] ne $layer} continue
            lassign [$decoder getPoint] x y
            if {$x < $x_min - $reach || $x >= $beside || $y < $y_min || $y > $top} continue
            if {![llength $start] || $x > [lindex $start 0]
                || ($x == [lindex $start 0] && [$net getName] < [lindex $start 1])} {
                set start [list $x [$net getName] $y [$decoder getJunctionId]]
            }
        }
    }
    if {![llength $start]} { error "bad trunks: no signal net on met4 within 5 um west of [$rise getName]" }
    lassign $start x name y junction

    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $name] getWire]
    $encoder newPath $junction ROUTED
    $encoder addPoint $beside $y
    $encoder addPoint $beside [expr {$y + [dbu 10.0]}]
    $encoder end
    puts [format "bad trunks: met4 branch of %s from (%.3f, %.3f) um, 10 um beside %s at %.3f um" \
        $name [microns $x] [microns $y] [$rise getName] [microns [expr {$x_min - $beside - $width / 2}]]]

} else {
    error "bad trunks: unknown fault $fault"
}
write_db $::env(TRUNK_COPY)
