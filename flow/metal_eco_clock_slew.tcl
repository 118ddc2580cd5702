# The clock pins' slew at the typical corner, on parasitics extracted as
# the sign-off command extracts them: from the DEF, with its cut
# resistances. The router's own extraction read 40.46 fF on the leaf net of
# labeler.update_fresh where sign-off reads 34.51 fF, so it cannot judge a
# limit that release 1.3 meets by 0.6 ps. ECO_SLEW_DEF names the layout,
# ECO_SLEW_SPEF and ECO_SLEW_OUT what the script writes.

set pdk $::env(PDK_ROOT)/sky130A
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# typical corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit/$master.lef
}
read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_liberty $kit/${master}_TT_1p8V_25C.lib
}
read_def $::env(ECO_SLEW_DEF)

# parasitics
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(ECO_SLEW_SPEF)

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc constraints/lamp_detector.sdc
read_spef $::env(ECO_SLEW_SPEF)

# worst flop clock pin of each clock net, the SRAMs' apart
set worst [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
        dict set worst $net $slew
    }
}
if {![dict size $worst]} { error "metal eco: no clock pin has a slew" }
set channel [open $::env(ECO_SLEW_OUT) w]
dict for {net slew} $worst {
    puts $channel "$net $slew"
}
close $channel
puts "metal eco: [dict size $worst] clock nets timed at the typical corner"
