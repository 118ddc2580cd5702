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

foreach clock {core_clk sns_clk} {
    foreach {net role} [trunk_nets $clock] {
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

        # width and spacing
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
    }
}

file delete $spef
if {$failures} { error "trunk: $failures failures" }
puts "trunk: every trunk net passes"
