# VIEWS_CHECK names the view read back: lef, liberty (at VIEWS_CORNER),
# flat (the routed design at VIEWS_CORNER, for comparison), sdc (of
# VIEWS_MODE) or netlist. VIEWS_LEF, VIEWS_LIBERTY, VIEWS_SDC and
# VIEWS_NETLIST read other copies.
# VIEWS_FIGURES is written with this session's timing figures, and
# VIEWS_COMPARE, where given, holds those of the session to compare with.

set top lamp_detector
set results build/$top
if {[info exists ::env(FLOW_RESULTS)]} { set results $::env(FLOW_RESULTS) }
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set check $::env(VIEWS_CHECK)
set netlist $results/final.v
if {[info exists ::env(VIEWS_NETLIST)]} { set netlist $::env(VIEWS_NETLIST) }

set failures 0
proc fail {text} {
    puts "views: FAIL $text"
    incr ::failures
}

proc finish {} {
    if {$::failures} { error "views: $::failures misses in the $::check check" }
    puts "views: the $::check check passes"
    exit
}

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Top-level ports of the netlist as {name {direction msb lsb}}, a scalar
# port with an empty range.
proc netlist_ports {path} {
    set channel [open $path]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
            dict set ports $name [list $direction $msb $lsb]
        }
    }
    close $channel
    if {![dict size $ports]} { error "views: no ports read from $path" }
    return $ports
}

# One {direction} per bit, named as a pin of the bit (name[i]).
proc port_bits {ports} {
    set bits {}
    dict for {name entry} $ports {
        lassign $entry direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            dict set bits "$name\[$index\]" $direction
        }
    }
    return $bits
}

# Differences between the netlist's bits and a view's, as one line.
proc bit_differences {expected found} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name [dict get $found $name]"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $expected $name]} { lappend extra $name }
    }
    set parts {}
    if {[llength $missing]} { lappend parts "lacks [join $missing {, }]" }
    if {[llength $extra]} { lappend parts "has [join $extra {, }] beyond the netlist" }
    if {[llength $turned]} { lappend parts "turns [join $turned {, }]" }
    join $parts "; "
}

proc write_figures {figures} {
    if {![info exists ::env(VIEWS_FIGURES)]} return
    set channel [open $::env(VIEWS_FIGURES) w]
    dict for {name value} $figures { puts $channel "$name $value" }
    close $channel
}

proc read_figures {path} {
    if {![file exists $path]} { error "views: no figures $path to compare with" }
    dict create {*}[read_file $path]
}

# The worst late path of a report as {endpoint, arrival, arrival counted
# from the clock at the block's pin, setup}. Paths in one group share their
# required time, so the worst slack is the worst arrival.
proc worst_path {options clock_pin} {
    with_output_to_variable text [list report_checks {*}$options -path_delay max -format full -digits 4]
    if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
        error "views: no path found by report_checks $options: $text"
    }
    set start 0.0
    if {$clock_pin ne "" && ![regexp -line "^\\s+-?\[0-9.\]+\\s+(-?\[0-9.\]+) \[\\^v\] $clock_pin " $text -> start]} {
        error "views: the path does not pass $clock_pin: $text"
    }
    set setup ""
    regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time$} $text -> setup
    list $endpoint $arrival [expr {$arrival - $start}] [expr {$setup eq "" ? "" : -$setup}]
}

# Port bits of the design whose names match a pattern, in one direction.
proc ports_matching {pattern direction} {
    set found {}
    foreach port [get_ports *] {
        if {[regexp $pattern [get_full_name $port]] && [get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    if {![llength $found]} { error "views: no $direction port matches $pattern" }
    return $found
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::units} }
}

# Area of the union of boxes within a region, by slabs between the
# boxes' edges.
proc covered_area {boxes region} {
    lassign $region rx0 ry0 rx1 ry1
    set clipped {}
    set xs [list $rx0 $rx1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $rx0)}]
        set y0 [expr {max($y0, $ry0)}]
        set x1 [expr {min($x1, $rx1)}]
        set y1 [expr {min($y1, $ry1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs $i+1]
        set spans {}
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set top_edge -1e30
        set length 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $top_edge)}]
            if {$y1 > $y0} { set length [expr {$length + $y1 - $y0}] }
            set top_edge [expr {max($top_edge, $y1)}]
        }
        set area [expr {$area + $length * ($right - $left)}]
    }
    return $area
}

set netlist_ports [netlist_ports $netlist]
set netlist_bits [port_bits $netlist_ports]
set sensor_pattern {^sns_(valid|config|frame_|line_|lpd|spd)}

# abstract
# Read as a library after the technology, as a chip reads it.
if {$check eq "lef"} {
    set lef [setting VIEWS_LEF $results/$top.lef]
    read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
    read_lef -library $lef
    puts "views: read $lef as a library, after the kit's technology LEF"
    set tech [[ord::get_db] getTech]
    set units [$tech getDbUnitsPerMicron]
    set master ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[$candidate getName] eq $top} { set master $candidate }
        }
    }
    if {$master eq ""} { error "views: no macro $top in $lef" }

    # die and strap ends of the layout
    set strap_ends {VDD 0 VSS 0}
    set def_units ""
    set channel [open $results/final.def]
    set net ""
    set in_special 0
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
        if {[regexp {^SPECIALNETS} $line]} { set in_special 1 }
        if {[regexp {^END SPECIALNETS} $line]} break
        if {!$in_special} continue
        regexp {^\s+- (\S+)} $line -> net
        if {[regexp {(?:ROUTED|NEW) met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line -> ax ay bx by]} {
            if {$bx eq "*"} { set bx $ax }
            foreach x [list $ax $bx] {
                if {($x == $x0 || $x == $x1) && [dict exists $strap_ends $net]} { dict incr strap_ends $net }
            }
        }
    }
    close $channel
    if {$def_units eq "" || ![info exists x1]} { error "views: no units or die area in $results/final.def" }
    set width [expr {double($x1 - $x0) / $def_units}]
    set height [expr {double($y1 - $y0) / $def_units}]
    set keepout [list [expr {$width - 300}] [expr {$height - 300}] $width $height]
    puts "views: compared with the ports of $netlist and the die and met5 straps of $results/final.def"

    # size
    set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
        fail [format "LEF macro %.3f x %.3f um, die %.3f x %.3f um" {*}$size $width $height]
    } else {
        puts [format "views: LEF macro %.3f x %.3f um, the die's size" {*}$size]
    }

    # signal pins
    set pins {}
    set shapes {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name $mterm
            continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend boxes [list [[$box getTechLayer] getName] [box_microns $box]] }
        }
        if {![llength $boxes]} { fail "LEF pin $name has no shape" }
        dict set shapes $name $boxes
    }
    set differences [bit_differences $netlist_bits $pins]
    if {$differences ne ""} {
        fail "LEF signal pins differ from the netlist's ports: the LEF $differences"
    } else {
        puts "views: LEF [dict size $pins] signal pins equal the netlist's port bits, one pin a bit, with their directions"
    }

    # supply pins
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $net]} {
            fail "LEF has no $net pin"
            continue
        }
        set mterm [dict get $supplies $net]
        if {[$mterm getSigType] ne $use} {
            fail "LEF $net is USE [$mterm getSigType], not $use"
        }
        set count 0
        set stray 0
        foreach mpin [$mterm getMPins] {
            incr count
            foreach box [$mpin getGeometry] {
                lassign [box_microns $box] x0 y0 x1 y1
                if {[[$box getTechLayer] getName] ne "met5" || ($x0 > 0.0005 && $x1 < $width - 0.0005)} { incr stray }
            }
        }
        set ends [dict get $strap_ends $net]
        if {$stray} { fail "LEF $net has $stray shapes off met5 or away from the west and east edges" }
        if {$count != $ends} {
            fail "LEF $net has $count pins, final.def $ends met5 strap ends at the west and east edges"
        } elseif {!$stray} {
            puts "views: LEF $net (USE $use) $count pins on met5 at the west and east edges, final.def $ends met5 strap ends there"
        }
    }

    # obstructions and the keep-out
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [box_microns $box]
    }
    set before $failures
    set die_box [list 0 0 $width $height]
    set keepout_area [expr {300.0 * 300.0}]
    foreach layer {li1 met1 met2 met3 met4 met5} {
        set boxes {}
        if {[dict exists $obstructions $layer]} { set boxes [dict get $obstructions $layer] }
        set outside [expr {[covered_area $boxes $die_box] - [covered_area $boxes $keepout]}]
        if {abs($outside - ($width * $height - $keepout_area)) > 0.01} {
            fail [format "LEF %s obstructions leave %.1f um2 of the die outside the keep-out open" \
                $layer [expr {$width * $height - $keepout_area - $outside}]]
        }
        set inside [covered_area $boxes $keepout]
        if {$layer in {met4 met5}} {
            if {abs($inside - $keepout_area) > 0.01} {
                fail [format "LEF %s obstructions leave %.1f um2 of the keep-out open" $layer [expr {$keepout_area - $inside}]]
            }
            continue
        }
        if {$inside > 0} { fail [format "LEF %s obstructions cover %.1f um2 of the keep-out" $layer $inside] }
        dict for {name boxes} $shapes {
            foreach entry $boxes {
                lassign $entry shape_layer box
                if {$shape_layer eq $layer && [covered_area [list $box] $keepout] > 0} {
                    fail "LEF pin $name has a $layer shape in the keep-out"
                }
            }
        }
    }
    if {$failures == $before} {
        puts [format "views: LEF obstructions cover the die on li1 and met1 to met5, and the keep-out (%.2f %.2f %.2f %.2f um) only on met4 and met5" {*}$keepout]
        puts "views: LEF no obstruction or pin shape of li1 to met3 in the keep-out"
    }
    finish
}

# timing view
# Read alone, with no other library, then timed around a one-instance
# wrapper with ideal clocks and zero external delays.
if {$check eq "liberty"} {
    set corner $::env(VIEWS_CORNER)
    set liberty [setting VIEWS_LIBERTY $results/${top}_$corner.lib]
    read_liberty $liberty
    puts "views: read $liberty alone"
    set cells [get_lib_cells */*]
    if {[llength $cells] != 1 || [get_property [lindex $cells 0] name] ne $top} {
        fail "$corner Liberty holds [get_full_name $cells], not the one cell $top"
    }
    set cell [lindex $cells 0]

    # pins
    set pins {}
    set clocks {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        dict set pins [$port name] [get_property $port direction]
        if {[get_property $port is_clock]} { lappend clocks [$port name] }
    }
    $ports finish
    set differences [bit_differences $netlist_bits $pins]
    if {$differences ne ""} {
        fail "$corner Liberty pins differ from the netlist's ports: the Liberty $differences"
    } else {
        puts "views: $corner Liberty [dict size $pins] pins equal the netlist's port bits, with their directions"
    }
    if {[lsort $clocks] ne {core_clk sns_clk}} {
        fail "$corner Liberty clock pins are [lsort $clocks], not core_clk and sns_clk"
    } else {
        puts "views: $corner Liberty clock pins core_clk and sns_clk"
    }

    # Buses are read as their bits, so their declared widths are taken from
    # the file.
    set text [read_file $liberty]
    set widths {}
    foreach {match type width from to} [regexp -all -inline \
        {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)\s*;[^\}]*?bit_from\s*:\s*(\d+)\s*;[^\}]*?bit_to\s*:\s*(\d+)\s*;} $text] {
        dict set widths $type [list $width $from $to]
    }
    set bus_count 0
    foreach {match bus type} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;} $text] {
        incr bus_count
        set declared [expr {[dict exists $widths $type] ? [dict get $widths $type] : "none"}]
        set port [expr {[dict exists $netlist_ports $bus] ? [dict get $netlist_ports $bus] : {}}]
        lassign $port direction msb lsb
        if {$msb eq "" || $declared ne [list [expr {abs($msb - $lsb) + 1}] $msb $lsb]} {
            fail "$corner Liberty bus $bus is declared as $declared (width, from, to), the netlist's port as \[$msb:$lsb\]"
        }
    }
    set netlist_buses [llength [lmap {name entry} $netlist_ports { if {[lindex $entry 1] eq ""} continue; set name }]]
    if {$bus_count != $netlist_buses} {
        fail "$corner Liberty declares $bus_count buses, the netlist has $netlist_buses"
    } else {
        puts "views: $corner Liberty $bus_count buses declared with the netlist's widths and ranges"
    }

    # nominal conditions
    if {![regexp -line {^\s*nom_voltage\s*:\s*([-0-9.]+)\s*;} $text -> voltage]
        || ![regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)\s*;} $text -> temperature]} {
        fail "$corner Liberty gives no nominal voltage or temperature"
    } else {
        set expected [dict get {slow {1.60 100} fast {1.95 -40}} $corner]
        set verdict [expr {abs($voltage - [lindex $expected 0]) < 1e-6 && abs($temperature - [lindex $expected 1]) < 1e-6}]
        set line [format "%s Liberty nominal %.2f V, %.0f C" $corner $voltage $temperature]
        if {$verdict} { puts "views: $line" } else { fail "$line, not [lindex $expected 0] V and [lindex $expected 1] C" }
    }

    # wrapper
    set buses {}
    dict for {name direction} $pins {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
            dict set bus_directions $bus $direction
        } else {
            dict set buses $name {}
            dict set bus_directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {name indices} $buses {
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  [dict get $bus_directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper [setting VIEWS_WORK build/checks/views]/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_wrapper

    create_clock -name core_clk -period 13.333 [get_ports core_clk]
    create_clock -name sns_clk -period 26.936 [get_ports sns_clk]
    set sensor_inputs [ports_matching $sensor_pattern input]
    set_input_delay 0 -clock sns_clk $sensor_inputs
    set figures {}
    foreach group {pix desc} {
        set outputs [ports_matching ^${group}_ output]
        set_output_delay 0 -clock core_clk $outputs
        lassign [worst_path [list -to $outputs] u_block/core_clk] endpoint arrival from_pin
        dict set figures ${group}_output $from_pin
        dict set figures ${group}_port $endpoint
        puts [format "views: %s model worst clock-to-output at %s_* %.3f ns at %s from the block's core_clk pin (%.3f ns with the ideal clock)" \
            $corner $group $from_pin $endpoint $arrival]
    }
    set setup [lindex [worst_path [list -from $sensor_inputs] ""] 3]
    if {$setup eq ""} { error "views: no setup check found at the sensor inputs" }
    dict set figures sns_setup $setup
    puts [format "views: %s model worst setup at the sns_* inputs %.3f ns" $corner $setup]
    write_figures $figures

    # The fast view must be faster than the slow one. With both corners
    # loaded when it is written, it takes the slow corner's delays.
    if {[info exists ::env(VIEWS_COMPARE)]} {
        set other [read_figures $::env(VIEWS_COMPARE)]
        if {$corner eq "fast"} {
            foreach name {pix_output desc_output sns_setup} {
                set value [dict get $figures $name]
                set slow [dict get $other $name]
                if {$value >= $slow} {
                    fail [format "fast model %s %.3f ns, not under the slow model's %.3f ns" $name $value $slow]
                } else {
                    puts [format "views: fast model %s %.3f ns, under the slow model's %.3f ns" $name $value $slow]
                }
            }
        } else {
            # The model carries none of the constraints' derates, so it is
            # compared with the flat design timed without them. On this
            # layout the two agreed within 6.5 ps at every output but
            # pix_lamp[1], whose buffer hangs on the pix_lamp[0] port net.
            # 20 ps leaves room for the model's tables and stays far below
            # the 0.4 to 0.5 ns that the derate, or a view of another corner
            # or other parasitics, would move it.
            set tolerance 0.020
            foreach group {pix desc} {
                set model [dict get $figures ${group}_output]
                set flat [dict get $other ${group}_output]
                set line [format "%s model clock-to-output at %s_* %.3f ns (%s), flat routed design without derates %.3f ns (%s), difference %+.3f ns; with the derates %.3f ns" \
                    $corner $group $model [dict get $figures ${group}_port] $flat [dict get $other ${group}_port] \
                    [expr {$model - $flat}] [dict get $other ${group}_derated]]
                if {abs($model - $flat) > $tolerance} {
                    fail "$line, beyond $tolerance ns"
                } else {
                    puts "views: $line"
                }
            }
        }
    }
    finish
}

# flat routed design
# Timed as the timing view was written, from the port of each clock, with
# the same zero external delays and loads as the wrapper: only paths from
# registers and SRAMs reach the outputs.
if {$check eq "flat"} {
    set view_corner $::env(VIEWS_CORNER)
    set sdc_views 1
    set sdc_mode func
    set ::clock_tree_built 1
    set design_input final.odb
    source flow/lib/setup.tcl
    set_load 0 [all_outputs]
    set spef $results/route_$view_corner.spef
    read_spef -corner $view_corner $spef
    puts "views: read $results/final.odb with $spef"

    set_false_path -from [ports_matching {^(?!core_clk$|sns_clk$)} input]
    set figures {}
    foreach derates {with without} {
        if {$derates eq "without"} {
            foreach early_late {-early -late} {
                set_timing_derate $early_late 1.0 -cell_delay
                set_timing_derate $early_late 1.0 -net_delay
                set_timing_derate $early_late 1.0 -cell_delay [get_lib_cells */sky130_sram_*]
            }
        }
        foreach group {pix desc} {
            set outputs [ports_matching ^${group}_ output]
            lassign [worst_path [list -to $outputs] ""] endpoint arrival
            if {$derates eq "with"} {
                dict set figures ${group}_derated $arrival
            } else {
                dict set figures ${group}_output $arrival
                dict set figures ${group}_port $endpoint
            }
            puts [format "views: %s flat routed design %s the derates, worst clock-to-output at %s_* %.3f ns at %s from the core_clk port" \
                $view_corner $derates $group $arrival $endpoint]
        }
    }
    write_figures $figures
    finish
}

# constraints
# Read on the netlist with the kit's slow Liberty, which the driving cells
# name, and the SRAM views that the flow uses.
if {$check eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    set constraints [setting VIEWS_SDC $results/${top}_$mode.sdc]
    set kit $::env(KIT_DIR)
    set sram_masters {
        sky130_sram_1kbyte_1rw1r_8x1024_8
        sky130_sram_2kbyte_1rw1r_32x512_8
        sky130_sram_1kbyte_1rw1r_32x256_8
    }
    read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_liberty $kit/${master}_TT_1p8V_25C.lib
        read_lef $kit/$master.lef
    }
    read_verilog $netlist
    link_design $top
    puts "views: read $netlist, linked with the slow cells and the SRAM views of $kit"

    # An object that matches nothing is only a warning of the reader, so
    # every warning and error counts.
    set status [catch { with_output_to_variable messages [list read_sdc $constraints] } error]
    puts "views: read $constraints"
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { fail "$mode SDC: $line" }
    }
    if {$status} { fail "$mode SDC stops: $error" }

    # clocks
    set periods [dict get {func {core_clk 13.333 sns_clk 26.936} shift {core_clk 40.0 sns_clk 40.0}} $mode]
    dict for {clock period} $periods {
        set found [get_clocks -quiet $clock]
        if {$found eq ""} {
            fail "$mode SDC has no clock $clock"
            continue
        }
        set value [sta::time_sta_ui [$found period]]
        if {abs($value - $period) > 5e-4} {
            fail [format "%s SDC %s period %.3f ns, not %.3f ns" $mode $clock $value $period]
        } else {
            puts [format "views: %s SDC %s period %.3f ns" $mode $clock $value]
        }
    }

    # no other file
    # Object queries are taken out first, since their names hold slashes.
    set command ""
    set named 0
    foreach line [split [read_file $constraints] \n] {
        if {[regexp {^\s*#} $line]} continue
        append command $line
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        regsub -all {\[get_\w+(?:\s+-\S+)*\s+(?:\{[^\}]*\}|[^\]\s]+)\]} $command {} bare
        regsub -all {\s-(?:library|lib_cell)\s+\S+} $bare {} bare
        if {[regexp {(?:^|[\s\[;])(source|read_\w+|include|exec|open|load)(?:\s|$)} $bare -> word]} {
            fail "$mode SDC runs $word: [string range $command 0 120]"
            incr named
        } elseif {[string first / $bare] >= 0} {
            fail "$mode SDC names a path: [string range $command 0 120]"
            incr named
        }
        set command ""
    }
    if {!$named} { puts "views: $mode SDC names no other file" }
    finish
}

# routed netlist
# Each output port must be the only load of its net. A port whose net also
# feeds cells inside the block would load them with the chip's wire, which
# the timing views cannot show.
if {$check eq "netlist"} {
    read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach path [glob $::env(KIT_DIR)/sky130_sram_*_TT_1p8V_25C.lib] { read_liberty $path }
    read_verilog $netlist
    link_design $top
    puts "views: read $netlist"
    set outputs [get_ports -quiet -filter "direction == output" *]
    if {![llength $outputs]} { fail "netlist has no output port" }
    set shared 0
    foreach port $outputs {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            fail "netlist output [get_full_name $port] has no net"
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set others [lsearch -all -inline -not -exact [lmap other [get_ports -quiet -of_objects $net] { get_full_name $other }] [get_full_name $port]]
        if {[llength $loads] || [llength $others]} {
            fail "netlist output [get_full_name $port] shares its net with [join [concat [lmap pin $loads { get_full_name $pin }] $others] {, }]"
            incr shared
        }
    }
    if {!$shared} { puts "views: netlist [llength $outputs] output ports, each the only load of its net" }
    finish
}

error "views: unknown check $check"
