# Draws the region of the ECO's new cells from the ECO's final DEF, with the
# new cells selected and the changed nets alone drawn, for the release record.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# the changed nets' wires alone
set changed {}
set channel [open $::env(PICTURE_NETS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { lappend changed [lindex $line 1] }
}
close $channel
if {![llength $changed]} { error "picture: no changed net in $::env(PICTURE_NETS)" }
foreach net [$block getNets] {
    if {[$net getName] in $changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# new cells: the ECO's gates, buffers and repair cells, and the new registers
set xs {}
set ys {}
set count 0
set new_names {}
foreach inst [$block getInsts] {
    if {![regexp $::env(PICTURE_NEW) [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lappend new_names [$inst getName]
    incr count
}
if {!$count} { error "picture: no cell matches $::env(PICTURE_NEW)" }
foreach name $new_names {
    select -type Inst -name [string map {\\ {}} $name] -highlight 1
}
foreach name $changed {
    select -type Net -name [string map {\\ {}} $name] -highlight 2
}
set units [$block getDbUnitsPerMicron]
set margin [expr {40 * $units}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
    expr {$value / double($units)}
}]
puts "picture: $count new cells in [join [lmap value $area { format %.1f $value }] { }] um"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
