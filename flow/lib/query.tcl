# SRAM rows, west to east. Read ports face the logic band between the rows:
# port 0 of B0 and B1 (as drawn), port 1 of C0 and C1 (mirrored) and of the
# south row (as drawn).
set sram_plan {
    north {
        b0 sky130_sram_2kbyte_1rw1r_32x512_8 R0
        b1 sky130_sram_2kbyte_1rw1r_32x512_8 R0
        c0 sky130_sram_1kbyte_1rw1r_32x256_8 MX
        c1 sky130_sram_1kbyte_1rw1r_32x256_8 MX
    }
    south {
        a0 sky130_sram_1kbyte_1rw1r_8x1024_8 R0
        a1 sky130_sram_1kbyte_1rw1r_8x1024_8 R0
        a2 sky130_sram_1kbyte_1rw1r_8x1024_8 R0
        a3 sky130_sram_1kbyte_1rw1r_8x1024_8 R0
        b2 sky130_sram_2kbyte_1rw1r_32x512_8 R0
    }
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    lsort -dictionary $names
}

# The SRAM of a role, found by its master and by the end of its instance
# path (u_a0/u_macro or u_a0.u_macro), whatever the hierarchy above it.
proc find_sram {role master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])u_${role}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master for u_$role"
    }
    return [lindex $found 0]
}
