VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamp_detector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400000 ) ;
ROW ROW_0 unithd 4600 5440 N DO 5197 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 2391840 FS DO 5197 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - u_b0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 40480 1940000 ) N ;
    - u_b1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 743580 1940000 ) N ;
    - u_c0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 1500000 1960000 ) N ;
    - u_c1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 2040000 1700000 ) FS ;
    - u_a0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + PLACED ( 40480 44240 ) N ;
    - u_a1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + PLACED ( 570400 44240 ) N ;
    - u_a2.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + PLACED ( 1100780 44240 ) N ;
    - u_b2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 1680000 46560 ) N ;
    - core_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200000 1000640 ) N ;
    - sns_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1300000 1000640 ) N ;
    - monitor_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2300000 2300160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 1000000 ) N ;
    - sns_clk + NET sns_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 1100000 ) N ;
    - sns_valid + NET sns_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 2400000 1000000 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 900000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1400000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -140 -140 ) ( 140 140 ) + PLACED ( 1500000 0 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( monitor_flop CLK ) ;
    - sns_clk ( PIN sns_clk ) ( sns_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) ;
    - core_q ( core_flop Q ) ( sns_flop SCD ) ;
    - scan_out[0] ( sns_flop Q ) ( PIN scan_out[0] ) ;
    - sns_valid ( PIN sns_valid ) ( sns_flop D ) ;
END NETS
END DESIGN
