VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 720120 520000 ) ;
ROW row_0 unithd 10000 10000 N DO 1522 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_cb0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 60000 60000 ) N ;
    - _1001_ sky130_fd_sc_hd__a22o_1 + PLACED ( 20000 10000 ) N ;
    - hold5289 + PLACED ( 22000 10000 ) N ;
    - u_fir.loop_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 24000 10000 ) N ;
END COMPONENTS
END DESIGN
