VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
COMPONENTS 16 ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 96140 100640 ) N ;
    - _102_ sky130_fd_sc_hd__a22o_1 + PLACED ( 55200 70720 ) N ;
    - spare_0_a21oi_2_0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 110400 103360 ) FS ;
    - spare_0_inv_2_0 sky130_fd_sc_hd__inv_2 + PLACED ( 100280 100640 ) N ;
    - spare_0_inv_4_0 sky130_fd_sc_hd__inv_4 + PLACED ( 102120 100640 ) N ;
    - spare_0_nand2_2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 105340 100640 ) N ;
    - spare_0_nand2_4_0 sky130_fd_sc_hd__nand2_4 + PLACED ( 100280 103360 ) FS ;
    - spare_0_nor2_2_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 105800 103360 ) FS ;
    - spare_0_o21ai_2_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 100280 106080 ) N ;
    - spare_0_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 105340 106080 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 98440 100640 ) N ;
    - u_command.conv_thr\[0\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60260 70720 ) N ;
    - u_command.conv_thr\[1\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1
      + SOURCE TIMING + PLACED ( 140300 130560 ) FS ;
    - u_fir.conv_slot\[1\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150420 59840 ) N ;
    - u_gate.clock_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 540040 250240 ) N ;
    - u_writer.hold_latch sky130_fd_sc_hd__dlxtn_1 + PLACED ( 560280 250240 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_inv_2_0 A ) ( spare_0_inv_4_0 A ) ( spare_0_nand2_2_0 A ) ( spare_0_nand2_2_0 B )
      ( spare_0_nand2_4_0 A ) ( spare_0_nand2_4_0 B ) ( spare_0_nor2_2_0 A ) ( spare_0_nor2_2_0 B ) ( spare_0_a21oi_2_0 A1 )
      ( spare_0_a21oi_2_0 A2 ) ( spare_0_a21oi_2_0 B1 ) ( spare_0_o21ai_2_0 A1 ) ( spare_0_o21ai_2_0 A2 ) ( spare_0_o21ai_2_0 B1 )
      ( spare_0_sdfrtp_1_0 D ) ( spare_0_sdfrtp_1_0 RESET_B ) ( spare_0_sdfrtp_1_0 SCD ) ( spare_0_sdfrtp_1_0 SCE )
      ( spare_0_sdfrtp_1_0 CLK ) + USE SIGNAL
      + ROUTED met1 ( 98670 101830 ) ( 111090 * )
      NEW met2 ( 100510 101830 ) ( * 107270 ) ;
    - u_command.conv_thr\[0\] ( u_command.conv_thr\[0\]$_DFFE_PP0P_ Q ) ( _101_ A ) ( u_command.conv_thr\[1\]$_DFFE_PP0P_ D ) + USE SIGNAL
      + ROUTED met1 ( 67850 72250 ) ( 96370 * )
      NEW met2 ( 96370 72250 ) ( * 101490 ) ;
    - _050_ ( _102_ X ) ( u_command.conv_thr\[0\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
    - conv_slot_in\[1\] ( PIN conv_slot_in[1] ) ( u_fir.conv_slot\[1\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
