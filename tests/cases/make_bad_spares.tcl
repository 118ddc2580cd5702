# A copy of a database with one fault at one spare of the first group, so
# that the spare report must fail on that fault alone. The fixed place and
# the kept cell and net are lifted for the edit and set again: SPARE_FAULT moved
# (an inverter one site to the west), resized (a nand2_1 to nand2_2),
# untied (a nor2's input B taken off its tie) or missing (an inverter
# removed). The inverters and nor2s are chosen because every unit finds
# more of them within reach than release 1.2's change needs. SPARE_SOURCE
# names the database and SPARE_COPY the copy.

read_db $::env(SPARE_SOURCE)
set block [ord::get_db_block]

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "bad spares: no spare $name in $::env(SPARE_SOURCE)" }
    return $inst
}

set fault $::env(SPARE_FAULT)
switch $fault {
    moved {
        set inst [spare spare_g00_inv0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 460}] $y
        $inst setPlacementStatus FIRM
    }
    resized {
        set inst [spare spare_g00_nand20]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_2]
        $inst setDoNotTouch 1
    }
    untied {
        set inst [spare spare_g00_nor20]
        set net [[$inst findITerm B] getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        [$inst findITerm B] disconnect
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
    }
    missing {
        set inst [spare spare_g00_inv1]
        set net [[$inst findITerm A] getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $inst
        $net setDoNotTouch 1
    }
    default { error "bad spares: unknown fault $fault" }
}
puts "bad spares: $fault spare of group g00"
write_db $::env(SPARE_COPY)
