# CHECK_MODE names the sign-off mode, and CHECK_DB another database to check.

set sdc_mode $::env(CHECK_MODE)
set failures {}

# a query of the SDC that names objects must find some
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::check_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::check_QUERY {*}$args]
        set patterns [lsearch -all -inline -not -glob $args -*]
        if {![llength $found] && [llength $patterns] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::failures "QUERY $args matches nothing"
        }
        return $found
    }]
}

set design_input build/lamp_detector/placed.odb
if {[info exists ::env(CHECK_DB)]} { set design_input $::env(CHECK_DB) }
source flow/lib/setup.tcl

# constraints
if {![check_setup -unconstrained_endpoints -verbose]} {
    lappend failures "unconstrained endpoints in $sdc_mode"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "[$inst getName] leaves the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures { puts "check: $failure" }
if {[llength $failures]} { error "check: [llength $failures] failures in $sdc_mode" }
puts "check: placed design passes in $sdc_mode"
