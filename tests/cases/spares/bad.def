VERSION 5.8 ;
DESIGN ceq ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 100000 200000 ) N ;
    - spare_0_inv_2_0 sky130_fd_sc_hd__inv_2 + PLACED ( 101000 200000 ) N ;
    - spare_1_inv_2_0 sky130_fd_sc_hd__inv_2 ;
END COMPONENTS
END DESIGN
