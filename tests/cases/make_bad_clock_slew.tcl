# A copy of a routed database in which one leaf buffer of core_clk that
# clocks registers alone is a clkbuf_1 in place of its own cell, so that
# the slew at its registers' clock pins exceeds the 0.5 ns that the
# constraints set on clock paths and the clock report must fail on that
# alone. The copy keeps the names of the intact database, so its
# parasitics still annotate every net. CLOCK_SOURCE names the routed
# database and CLOCK_COPY the copy.

set design_input $::env(CLOCK_SOURCE)
set sdc_mode func
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

# the first leaf, by name, whose loads are all plain flops of the core
set chosen ""
foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*core_clk* [$inst getName]]} continue
    $inst getName
}]] {
    set inst [[ord::get_db_block] findInst $name]
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set plain 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match sky130_fd_sc_hd__sdf* [$master getName]]
            || [string match *lamp* [[$iterm getInst] getName]]} { set plain 0; break }
    }
    if {$plain && [llength [$net getITerms]] > 8} { set chosen $name; break }
}
if {$chosen eq ""} { error "bad clock slew: no leaf buffer of core_clk with flops alone" }
set old [[[[ord::get_db_block] findInst $chosen] getMaster] getName]
unset_dont_touch $chosen
replace_cell $chosen sky130_fd_sc_hd__clkbuf_1
puts "bad clock slew: $chosen ($old) is now a clkbuf_1"
write_db $::env(CLOCK_COPY)
