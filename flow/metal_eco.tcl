# The routes of the metal-only ECO: the plan's connections on the start
# layout, and the nets that they change, drawn on met1 to met3 among the
# start's wires, which stay as they are. The router moves the neighbours of
# what it routes, so every other net is held as fixed shapes of its own, in
# a session read from the DEF, and only the changed nets' routes are
# written. A new net and a net that loses a pin are drawn whole. A net that
# only gains pins keeps its wires and gets a branch from its pin nearest the
# new ones (its anchor), unless an earlier round barred that pin.

set results $::env(FLOW_RESULTS)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/$master.lef
}
read_def $::env(ECO_START_DEF)
source $::env(ECO_PLAN_TCL)
set block [ord::get_db_block]

proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            dict set layers [[$shape getTechVia] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return $layers
}

# The wire of a net as fixed shapes of a net. What lies inside the keepout
# box up to met2 is left out: contacts whole, and the part of a wire inside
# the box.
proc hold_wire {net target {keepout {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $target ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set inside 0
        if {[llength $keepout]} {
            lassign $keepout kx0 ky0 kx1 ky1
            set inside [expr {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1}]
        }
        if {[$shape isVia]} {
            if {$inside && [regexp {^(L1M1|M1M2)} [[$shape getTechVia] getName]]} continue
            odb::dbSBox_create $swire [$shape getTechVia] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] NONE
            continue
        }
        set layer [$shape getTechLayer]
        if {!$inside || [$layer getName] ni {li1 met1 met2}} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            continue
        }
        foreach piece [list [list $x0 $y0 $x1 [expr {min($y1, $ky0)}]] [list $x0 [expr {max($y0, $ky1)}] $x1 $y1] \
                           [list $x0 [expr {max($y0, $ky0)}] [expr {min($x1, $kx0)}] [expr {min($y1, $ky1)}]] \
                           [list [expr {max($x0, $kx1)}] [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} { odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 NONE }
        }
    }
    odb::dbWire_destroy $wire
}

# the pins that the plan gives each net
set gained [dict create]
set changed [dict create]
foreach {inst_name pin net_name} $eco_connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: $inst_name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set changed $net_name new
    }
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        dict set changed [$old getName] redrawn
        $iterm disconnect
    }
    $iterm connect $net
    dict lappend gained $net_name $iterm
}
foreach net_name $eco_redrawn {
    if {[$block findNet $net_name] eq "NULL"} { error "metal eco: no net $net_name" }
    dict set changed $net_name redrawn
}
dict for {net_name iterms} $gained {
    if {![dict exists $changed $net_name]} { dict set changed $net_name extended }
}
set counts [dict create new 0 redrawn 0 extended 0]
dict for {net_name kind} $changed { dict incr counts $kind }
puts "metal eco: [dict get $counts new] new nets, [dict get $counts redrawn] drawn again,\
      [dict get $counts extended] extended"

# A net drawn again would lose its wires on the kept layers if it had any.
dict for {net_name kind} $changed {
    if {$kind ne "redrawn"} continue
    set net [$block findNet $net_name]
    foreach layer [dict keys [wire_layers $net]] {
        if {[regexp {^(met4|met5|M3M4|M4M5)} $layer]} { error "metal eco: $net_name would lose its $layer wires" }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $results/metal_eco_patched.def
set file [open $results/metal_eco_changed.txt w]
dict for {net_name kind} $changed { puts $file "$kind $net_name" }
close $file
set routed [dict keys $changed]

# held nets
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    hold_wire $net $net
    $net setSpecial
    lappend held $net
}

# Extended nets keep their wires as fixed shapes of a held copy, which takes
# their pins of the start but the anchor. The held copy leaves out what lies
# up to met2 within 0.3 um of the anchor pin, which would shut the pin.
# Another changed net could touch that metal unseen, which the rounds find
# by extraction.
set barred {}
if {[file exists $results/metal_eco_barred.txt]} {
    set channel [open $results/metal_eco_barred.txt]
    set barred [split [string trim [read $channel]] \n]
    close $channel
}
set anchors [dict create]
set file [open $results/metal_eco_anchors.txt w]
foreach net_name [dict keys [dict filter $changed value extended]] {
    set net [$block findNet $net_name]
    set new_iterms [dict get $gained $net_name]
    set xs 0
    set ys 0
    foreach iterm $new_iterms {
        lassign [$iterm getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set cx [expr {$xs / [llength $new_iterms]}]
    set cy [expr {$ys / [llength $new_iterms]}]
    set anchor ""
    set best 1e18
    foreach iterm [$net getITerms] {
        if {$iterm in $new_iterms} continue
        if {"$net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $barred} continue
        lassign [$iterm getAvgXY] found x y
        set length [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$length < $best} {
            set best $length
            set anchor $iterm
        }
    }
    if {$anchor eq ""} { error "metal eco: $net_name has no pin of the start" }
    set box [$anchor getBBox]
    set parked [odb::dbNet_create $block held_$net_name]
    hold_wire $net $parked [list [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] \
                                [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]]
    foreach iterm [$net getITerms] {
        if {$iterm eq $anchor || $iterm in $new_iterms} continue
        $iterm disconnect
        $iterm connect $parked
    }
    $parked setSpecial
    lappend held $parked
    puts [format "metal eco: %s branches from %s/%s, %.1f um from its new pins" $net_name \
        [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$best / 1000.0}]]
    puts $file "$net_name [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    dict set anchors $net_name $anchor
}
close $file

# routes on met1 to met3
# A net that broke an antenna rule in an earlier round runs on met1 and met2,
# which the rule judges by the thinner met2's sides. The router's result
# depends on its thread count, which is therefore pinned.
set_routing_layers -signal met1-met3
source $::env(ROUTER_HOOKS)
if {[file exists $results/metal_eco_low.txt]} {
    set channel [open $results/metal_eco_low.txt]
    foreach net_name [lsort -unique [split [string trim [read $channel]] \n]] {
        if {$net_name eq "" || $net_name ni $routed} continue
        route_net_on_layers $net_name met1-met2
        puts "metal eco: $net_name on met1 and met2"
    }
    close $channel
}
# The router cures antennas with metal bridges alone, since a cell that it
# added would not be a metal change, and a cell count after routing holds
# it to that.
set cells [llength [$block getInsts]]
global_route
set_thread_count 8
detailed_route -output_drc $results/metal_eco_drc.rpt -verbose 1 -bottom_routing_layer met1 -top_routing_layer met3 \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -bridge_antennas
if {[llength [$block getInsts]] != $cells} {
    error "metal eco: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# A violation that the router leaves near a used spare sends the plan to
# another spare in the next round.
set channel [open $results/metal_eco_drc.rpt]
set report [read $channel]
close $channel
set violations 0
set crowded {}
foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
        regsub {^held_} [string range $source 4 end] {}
    }]]
    if {[llength $nets] == 1 && [regexp {net:held_} $sources] && [dict exists $anchors [lindex $nets 0]]} continue
    incr violations
    foreach {inst_name pin net_name} $eco_connections {
        set box [[$block findInst $inst_name] getBBox]
        if {[$box xMax] / 1000.0 + 1 < $x0 || [$box xMin] / 1000.0 - 1 > $x1} continue
        if {[$box yMax] / 1000.0 + 1 < $y0 || [$box yMin] / 1000.0 - 1 > $y1} continue
        if {[string match spare_* $inst_name] && $inst_name ni $crowded} { lappend crowded $inst_name }
    }
}
set file [open $results/metal_eco_crowded.txt w]
foreach inst_name $crowded { puts $file $inst_name }
close $file
puts "metal eco: [llength $routed] nets routed, $violations violations left by the router,\
      near [llength $crowded] used spares: $crowded"

# A contact on li1 away from every pin of its net would draw li1, which the
# change keeps.
set strays 0
foreach net_name $routed {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] || ![regexp {^L1M1} [[$shape getTechVia] getName]]} continue
        set box [$shape getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_pin 0
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} { set on_pin 1 }
        }
        if {!$on_pin} {
            puts "metal eco: $net_name has a contact at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on no pin"
            incr strays
        }
    }
}
if {$strays} { error "metal eco: $strays contacts on li1 away from the pins of their nets" }

# only the changed nets' routes are written
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $results/metal_eco_routes.def
