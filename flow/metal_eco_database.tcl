# The spliced DEF as the ECO's route stage database, with what the DEF does
# not carry taken from the start, its antennas by net and the nets that
# touch another net's metal, which extraction finds.

set results $::env(FLOW_RESULTS)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/$master.lef
}
read_def $results/eco.def
set block [ord::get_db_block]
source $results/metal_eco_kept.tcl
foreach name $kept_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: kept cell $name is gone" }
    $inst setDoNotTouch 1
}
foreach name $locked_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: locked cell $name is gone" }
    $inst setPlacementStatus LOCKED
}
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal eco: kept net $name is gone" }
    $net setDoNotTouch 1
}
write_db $results/route.odb

# antennas, by net
sta::with_output_to_variable report { check_antennas -verbose }
set violations 0
set net_name ""
foreach line [split $report \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { set net_name $name }
    if {[string match *VIOLATED* $line] && $net_name ne ""} {
        puts "metal eco: antenna on $net_name"
        incr violations
        set net_name ""
    }
}
puts "metal eco: $violations antenna violations"

# shorts
# Extraction stops on metal that two nets share and names each such net in
# a warning, which the rounds read from this log.
set pdk $::env(PDK_ROOT)/sky130A
if {[catch {extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre} message]} {
    puts "metal eco: extraction stopped: $message"
} else {
    puts "metal eco: no shorts"
}
