# Last part of the metal-only ECO: the spliced layout's antenna check,
# parasitics and timing, and the legs of the change against their slew and
# hold.

set design_input route.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set block [ord::get_db_block]
write_def $results/route.def

set antennas [check_antennas]
if {$antennas} { error "metal eco: $antennas antenna violations" }

foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $results/route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results/route_$corner.spef
}
report_stage_timing
set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
capture_insertion [get_ports $sensor_inputs]

# the change's legs
# Every pin on a changed net: the setup slack at the slow corner, the hold
# slack at the fast one, and the slew at the slow corner.
set changed {}
set channel [open $results/metal_eco_changed.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { lappend changed [lindex $line 1] }
}
close $channel
set worst_setup 1e9
set worst_hold 1e9
set worst_slew 0
foreach net_name $changed {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "metal eco: no changed net $net_name in the spliced layout" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set slew [get_property $pin slew_max]
        if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
        if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
        if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew }
        puts [format "metal eco: leg %s %s setup %s hold %s slew %s" $net_name [get_full_name $pin] $setup $hold $slew]
    }
}
puts [format "metal eco: changed nets %d, worst setup %.3f ns, worst hold %.3f ns, worst slew %.3f ns" \
    [llength $changed] $worst_setup $worst_hold $worst_slew]
puts [format "metal eco: design worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
if {$worst_hold < 0 || $worst_setup < 0} { error "metal eco: the change's legs miss timing" }

# A changed net over its slew or load limit takes a spare buffer in the
# next round; any other net over a limit stops the stage. A net that a spare
# drives is held to the reach's budget of 0.9 ns as well.
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set over {}
foreach net_name $changed {
    set net [$block findNet $net_name]
    set spare_driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} { set spare_driven 1 }
    }
    if {!$spare_driven} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] slew_max]
        if {$slew ne "" && $slew > 0.9 && $net_name ni $over} {
            puts [format "metal eco: %s reaches %.3f ns of slew, over the 0.9 ns budget" $net_name $slew]
            lappend over $net_name
        }
    }
}
foreach line [split $limits \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {$net_name ni $changed} { puts $limits; error "metal eco: $pin_name of an unchanged net is over its limit" }
    if {$net_name ni $over} { lappend over $net_name }
}
foreach net_name $over { puts "metal eco: slew over on $net_name" }
puts "metal eco: [llength $over] changed nets over their slew or load limit"
