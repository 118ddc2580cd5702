# The routes of the metal-only ECO: the plan's connections on the start
# layout, and the nets that they change, drawn on met1 to met3 among the
# start's wires, which stay as they are. The router moves the neighbours of
# what it routes, so every other net is held as fixed shapes of its own, in
# a session read from the DEF, and only the changed nets' routes are
# written. A new net and a net that loses a pin are drawn whole. A net that
# only gains pins keeps its wires, from which the router goes on to the new
# pins.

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

# The wire of a net as fixed shapes of its own. A clock net whose pins an
# earlier round's wires pushed over the slew budget grows on met2 and met3 by
# the amount the round gives, so that new wires run further from it. met1
# stays as drawn, since grown stubs at the clock pins shut in the pins beside
# them.
set kept_away [dict create]
if {[file exists $results/metal_eco_clocks.txt]} {
    set channel [open $results/metal_eco_clocks.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict set kept_away [lindex $line 0] [lindex $line 1] }
    }
    close $channel
}
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set grow 0
    if {[dict exists $::kept_away [$net getName]]} { set grow [dict get $::kept_away [$net getName]] }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] NONE
        } else {
            set layer [$shape getTechLayer]
            set margin [expr {[$layer getName] in {met2 met3} ? $grow : 0}]
            odb::dbSBox_create $swire $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# the shapes of a net's wire on the layers that the change keeps
proc kept_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set name [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        if {![regexp {^(li1|met4|met5|M3M4|M4M5)} $name]} continue
        set box [$shape getBox]
        lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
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
    hold_wire $net
    $net setSpecial
    lappend held $net
}

# Extended nets stay as they are, their wires included, and the router
# goes on from those wires to the new pins. The plan joins no net with met4
# wires, so no changed net has wire above met3.
set kept_before [dict create]
foreach net_name $routed {
    dict set kept_before $net_name [kept_shapes [$block findNet $net_name]]
}

# routes on met1 to met3
# A net that broke an antenna rule in an earlier round runs on met1 and met2,
# which the rule judges by the thinner met2's sides.
set_routing_layers -signal met1-met3
source $::env(ROUTER_HOOKS)
set low {}
if {[file exists $results/metal_eco_low.txt]} {
    set channel [open $results/metal_eco_low.txt]
    set low [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
}
foreach net_name $routed {
    if {$net_name in $low} {
        route_net_on_layers $net_name met1-met2
        puts "metal eco: $net_name on met1 and met2"
    } else {
        route_net_on_layers $net_name met1-met3
    }
}

# Each changed net keeps to met1 to met3, and a check after the router holds
# the kept layers to their start. Its antenna cure
# would add cells or bridge over met4, so it is left out, and the rounds move
# a net that breaks an antenna rule to met1 and met2. The router's result
# depends on its thread count, which is therefore pinned.
set cells [llength [$block getInsts]]
global_route
set_thread_count 8
detailed_route -output_drc $results/metal_eco_drc.rpt -verbose 1 -bottom_routing_layer met1 -top_routing_layer met3 \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -skip_antennas
if {[llength [$block getInsts]] != $cells} {
    error "metal eco: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
foreach net_name $routed {
    set after [kept_shapes [$block findNet $net_name]]
    set before [dict get $kept_before $net_name]
    if {$after ne $before} {
        foreach shape $after { if {$shape ni $before} { puts "metal eco: $net_name gains $shape" } }
        foreach shape $before { if {$shape ni $after} { puts "metal eco: $net_name loses $shape" } }
        error "metal eco: the router changed $net_name on a kept layer: [llength $before] shapes before, [llength $after] after"
    }
}

# A violation that the router leaves near a used spare sends the plan to
# another spare in the next round.
set channel [open $results/metal_eco_drc.rpt]
set report [read $channel]
close $channel
set violations 0
set crowded {}
# Markers between held shapes alone are not the change's and are not
# counted.
foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    set ours 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[string range $source 4 end] in $routed} { set ours 1 }
    }
    if {!$ours && [regexp {net:} $sources]} continue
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
