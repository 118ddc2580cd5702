# Draws a placed or routed DEF as a PNG for the documents, with the
# supply straps left out so that the cells show.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/$master.lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
