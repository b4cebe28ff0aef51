VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
COMPONENTS 11 ;
    - spare_0_a21oi_2_0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 110400 103360 ) FS ;
    - spare_0_inv_2_0 sky130_fd_sc_hd__inv_2 + PLACED ( 100280 100640 ) N ;
    - spare_0_inv_4_0 sky130_fd_sc_hd__inv_4 + PLACED ( 102120 100640 ) N ;
    - spare_0_nand2_2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 105340 100640 ) N ;
    - spare_0_nand2_4_0 sky130_fd_sc_hd__nand2_4 + PLACED ( 100280 103360 ) FS ;
    - spare_0_nor2_2_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 105800 103360 ) FS ;
    - spare_0_o21ai_2_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 100280 106080 ) N ;
    - spare_0_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 105340 106080 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 98440 100640 ) N ;
    - _103_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 50600 78880 ) N ;
    - u_fir.update_ptr\[8\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 55200 78880 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_inv_2_0 A ) ( spare_0_inv_4_0 A ) ( spare_0_nand2_2_0 A ) ( spare_0_nand2_2_0 B )
      ( spare_0_nand2_4_0 A ) ( spare_0_nand2_4_0 B ) ( spare_0_nor2_2_0 A ) ( spare_0_nor2_2_0 B ) ( spare_0_a21oi_2_0 A1 )
      ( spare_0_a21oi_2_0 A2 ) ( spare_0_a21oi_2_0 B1 ) ( spare_0_o21ai_2_0 A1 ) ( spare_0_o21ai_2_0 A2 ) ( spare_0_o21ai_2_0 B1 )
      ( spare_0_sdfrtp_1_0 D ) ( spare_0_sdfrtp_1_0 RESET_B ) ( spare_0_sdfrtp_1_0 SCD ) ( spare_0_sdfrtp_1_0 SCE )
      ( spare_0_sdfrtp_1_0 CLK ) + USE SIGNAL
      + ROUTED met1 ( 98670 101830 ) ( 111090 * )
      NEW met2 ( 100510 101830 ) ( * 107270 ) ;
    - _054_ ( _103_ Y ) ( u_fir.update_ptr\[8\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
