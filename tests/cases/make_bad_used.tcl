# One fault for the spare report with a list of used spares, at the first
# spare of a kind in the plan that the list leaves free. SPARE_FAULT tied
# copies the list with a nand2 added whose inputs are all still on its tie;
# loaded copies the database with an inverter's output put on the input of
# the nearest logic cell, and the list as it is. SPARE_SOURCE names the
# database, SPARE_PLAN the plan, SPARE_USED the list (none if empty), and
# SPARE_COPY and SPARE_LIST_COPY the copies.

source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set listed {}
if {$::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    set listed [string trimright [read $channel] \n]
    close $channel
}
set used [dict create]
foreach line [split $listed \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] && ![string match #* [lindex $fields 0]]} { dict set used [lindex $fields 0] 1 }
}

proc first_free {kind} {
    foreach entry [read_spare_plan $::env(SPARE_PLAN)] {
        lassign $entry name planned
        if {$planned eq $kind && ![dict exists $::used $name]} { return $name }
    }
    error "bad used spares: no free $kind in $::env(SPARE_PLAN)"
}

set fault $::env(SPARE_FAULT)
switch $fault {
    tied {
        set name [first_free nand2]
        set channel [open $::env(SPARE_LIST_COPY) w]
        if {$listed ne ""} { puts $channel $listed }
        puts $channel "$name nand2 eco_still_tied"
        close $channel
    }
    loaded {
        read_db $::env(SPARE_SOURCE)
        set block [ord::get_db_block]
        set name [first_free inv]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "bad used spares: no spare $name in $::env(SPARE_SOURCE)" }
        lassign [$inst getLocation] x y

        # The load is the nearest input A of a logic gate whose output no
        # spare reads. A repeater could pass the spare's output on to
        # another spare's clock or scan enable, which would fail as well.
        set load NULL
        set least inf
        foreach other [$block getInsts] {
            if {[string match spare_* [$other getName]] || [$other isDoNotTouch]} continue
            if {[llength [repeater_output [[$other getMaster] getName]]]} continue
            set iterm [$other findITerm A]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
            set output [$other findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[lsearch -glob [lmap pin [[$output getNet] getITerms] { [$pin getInst] getName }] spare_*] >= 0} continue
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $least} {
                set least $distance
                set load $iterm
            }
        }
        if {$load eq "NULL"} { error "bad used spares: no logic input near $name" }

        set net [odb::dbNet_create $block ${name}_loaded]
        $inst setDoNotTouch 0
        [$inst findITerm Y] connect $net
        $inst setDoNotTouch 1
        $load disconnect
        $load connect $net
        write_db $::env(SPARE_COPY)
        set channel [open $::env(SPARE_LIST_COPY) w]
        if {$listed ne ""} { puts $channel $listed }
        close $channel
    }
    default { error "bad used spares: unknown fault $fault" }
}
puts "bad used spares: $fault $name"
