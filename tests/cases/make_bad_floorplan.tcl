# A placed design that misses the floorplan and scan targets in many ways:
# the die is square, B1 stands 20 um from B0, C0 is not mirrored, A3 is
# missing, a flop lies in the keep-out, which has no blockage, pins sit on
# the wrong edges, and the one chain mixes both clocks.

set out [open [lindex $argv 0] w]
set die_width 2400000
set die_height 2400000

puts $out "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN lamp_detector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"

# one row at each edge, so that the core spans the die
set sites [expr {($die_width - 9200) / 460}]
puts $out "ROW ROW_0 unithd 4600 5440 N DO $sites BY 1 STEP 460 0 ;"
puts $out "ROW ROW_1 unithd 4600 [expr {$die_height - 5440 - 2720}] FS DO $sites BY 1 STEP 460 0 ;"

set components {
    u_b0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 40480 1940000 N
    u_b1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 743580 1940000 N
    u_c0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 1500000 1960000 N
    u_c1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2040000 1700000 FS
    u_a0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 40480 44240 N
    u_a1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 570400 44240 N
    u_a2.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 1100780 44240 N
    u_b2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 1680000 46560 N
    core_flop sky130_fd_sc_hd__sdfxtp_1 1200000 1000640 N
    sns_flop sky130_fd_sc_hd__sdfxtp_1 1300000 1000640 N
    monitor_flop sky130_fd_sc_hd__sdfxtp_1 2300000 2300160 N
}
puts $out "COMPONENTS [expr {[llength $components] / 5}] ;"
foreach {name master x y orient} $components {
    puts $out "    - $name $master + PLACED ( $x $y ) $orient ;"
}
puts $out "END COMPONENTS"

set pins {
    core_clk INPUT met3 0 1000000
    sns_clk INPUT met3 0 1100000
    sns_valid INPUT met3 2400000 1000000
    pix_valid OUTPUT met3 0 900000
    scan_in\[0\] INPUT met2 1400000 0
    scan_out\[0\] OUTPUT met5 1500000 0
}
puts $out "PINS [expr {[llength $pins] / 5}] ;"
foreach {name direction layer x y} $pins {
    puts $out "    - $name + NET $name + DIRECTION $direction + USE SIGNAL
      + PORT + LAYER $layer ( -140 -140 ) ( 140 140 ) + PLACED ( $x $y ) N ;"
}
puts $out "END PINS"

puts $out "NETS 6 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( monitor_flop CLK ) ;
    - sns_clk ( PIN sns_clk ) ( sns_flop CLK ) ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( core_flop SCD ) ;
    - core_q ( core_flop Q ) ( sns_flop SCD ) ;
    - scan_out\[0\] ( sns_flop Q ) ( PIN scan_out\[0\] ) ;
    - sns_valid ( PIN sns_valid ) ( sns_flop D ) ;
END NETS
END DESIGN"
close $out
