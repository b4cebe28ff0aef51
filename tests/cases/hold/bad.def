VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 720120 520000 ) ;
ROW row_0 unithd 10000 10000 N DO 1522 BY 1 STEP 460 0 ;
ROW row_1 unithd 10000 507280 FS DO 1522 BY 1 STEP 460 0 ;
COMPONENTS 35 ;
    - u_cb0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 60000 60000 ) N ;
    - logic_0 sky130_fd_sc_hd__a22o_1 + PLACED ( 20000 10000 ) N ;
    - logic_1 sky130_fd_sc_hd__a22o_1 + PLACED ( 22000 10000 ) N ;
    - logic_2 sky130_fd_sc_hd__a22o_1 + PLACED ( 24000 10000 ) N ;
    - logic_3 sky130_fd_sc_hd__a22o_1 + PLACED ( 26000 10000 ) N ;
    - logic_4 sky130_fd_sc_hd__a22o_1 + PLACED ( 28000 10000 ) N ;
    - logic_5 sky130_fd_sc_hd__a22o_1 + PLACED ( 30000 10000 ) N ;
    - logic_6 sky130_fd_sc_hd__a22o_1 + PLACED ( 32000 10000 ) N ;
    - logic_7 sky130_fd_sc_hd__a22o_1 + PLACED ( 34000 10000 ) N ;
    - logic_8 sky130_fd_sc_hd__a22o_1 + PLACED ( 36000 10000 ) N ;
    - logic_9 sky130_fd_sc_hd__a22o_1 + PLACED ( 38000 10000 ) N ;
    - logic_10 sky130_fd_sc_hd__a22o_1 + PLACED ( 40000 10000 ) N ;
    - logic_11 sky130_fd_sc_hd__a22o_1 + PLACED ( 42000 10000 ) N ;
    - logic_12 sky130_fd_sc_hd__a22o_1 + PLACED ( 44000 10000 ) N ;
    - logic_13 sky130_fd_sc_hd__a22o_1 + PLACED ( 46000 10000 ) N ;
    - logic_14 sky130_fd_sc_hd__a22o_1 + PLACED ( 48000 10000 ) N ;
    - logic_15 sky130_fd_sc_hd__a22o_1 + PLACED ( 50000 10000 ) N ;
    - logic_16 sky130_fd_sc_hd__a22o_1 + PLACED ( 52000 10000 ) N ;
    - logic_17 sky130_fd_sc_hd__a22o_1 + PLACED ( 54000 10000 ) N ;
    - logic_18 sky130_fd_sc_hd__a22o_1 + PLACED ( 56000 10000 ) N ;
    - logic_19 sky130_fd_sc_hd__a22o_1 + PLACED ( 58000 10000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 100000 10000 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 102000 10000 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 104000 10000 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 106000 10000 ) N ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 108000 10000 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 110000 10000 ) N ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 112000 10000 ) N ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 114000 10000 ) N ;
    - TAP_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 116000 10000 ) N ;
    - TAP_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 118000 10000 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 24000 507280 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 28000 507280 ) N ;
    - hold3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 32000 507280 ) N ;
    - hold4 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 36000 507280 ) N ;
END COMPONENTS
END DESIGN
