VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2353820 1686400 ) ;
ROW ROW_0 unithd 11960 10880 N DO 5065 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 11960 13600 FS DO 5065 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 11960 816000 N DO 5065 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 11960 1672800 FS DO 5065 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_cb0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 97520 72500 ) N ;
    - u_cb1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 657300 72500 ) N ;
    - u_cb2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1237080 72500 ) N ;
    - u_cb3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1776860 72500 ) N ;
    - u_dp.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 97520 1217900 ) FS ;
    - u_tm0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 657300 1217900 ) N ;
    - u_tm1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1217080 1217900 ) FS ;
    - flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40000 800000 ) N ;
    - flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60000 800000 ) N ;
    - inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 300000 470000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 1000000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 600000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 610000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 1010000 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 600000 1686400 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 2353820 900000 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 77520 52500 ) ( 597300 490000 ) ;
    - PLACEMENT RECT ( 637300 52500 ) ( 1157080 490000 ) ;
    - PLACEMENT RECT ( 1217080 52500 ) ( 1736860 490000 ) ;
    - PLACEMENT RECT ( 1756860 52500 ) ( 2276640 490000 ) ;
    - PLACEMENT RECT ( 77520 1197900 ) ( 597300 1635400 ) ;
    - PLACEMENT RECT ( 637300 1197900 ) ( 1157080 1635400 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - chain_0 ( flop_0 Q ) ( inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
