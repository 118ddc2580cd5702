# Worst setup and hold slack of the paths that the ECO touched: those that
# end at a new or reconnected register input or pass a new cell, timed with
# the ECO's extracted parasitics, the slow corner for setup and the fast
# corner for hold.
set design_input route.odb
source flow/lib/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $results/route_$corner.spef
}
source $results/eco_patch.tcl

set ends {}
foreach entry $eco_endpoints {
    lassign $entry name pin
    lappend ends [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}
foreach entry $eco_registers {
    lappend ends [get_pins [string map {[ \\[ ] \\]} [lindex $entry 0]]/D]
}
set new_pins [get_pins -of_objects [get_cells {eco*}] -filter "direction == output"]
if {![llength $ends] || ![llength $new_pins]} { error "eco paths: no new cell or endpoint found" }

foreach {label option} {"ending at the changed registers" to "through the new cells" through} {
    set objects [expr {$option eq "to" ? $ends : $new_pins}]
    foreach {kind corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -$option $objects -group_path_count 1]
        if {![llength $paths]} { error "eco paths: no $kind path $label" }
        set path [lindex $paths 0]
        puts [format "eco paths: %s slack %.3f ns at %s, %s, to %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
            [expr {[$path slack] * 1e9}] $corner $label [get_full_name [$path pin]]]
    }
}
