// A made-up flat netlist for scripts/conv_reset_gates.py (make check-conv-reset-test): the two update
// lane gates as synthesis names them, copies that a clock tree builder names with a prefix or a suffix,
// a buffer named after a gate (not a copy), and gates of other lanes and blocks that are not update gates.
module ceq (clk_core,
    scan_en);
 input clk_core;
 input scan_en;

 wire _1_;
 wire _2_;
 wire \u_fir.lane_on[0] ;
 wire \u_fir.lane_on[1] ;
 sky130_fd_sc_hd__sdlclkp_2 \u_fir.g_two_lanes.g_gate[0].u_update_gate.u_cell  (.GATE(\u_fir.lane_on[0] ),
    .GCLK(_1_),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_2 \u_fir.g_two_lanes.g_gate[1].u_update_gate.u_cell  (.GATE(\u_fir.lane_on[1] ),
    .GCLK(_2_),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_4 clone_1_u_fir_g_two_lanes_g_gate_0__u_update_gate_u_cell (.GATE(\u_fir.lane_on[0] ),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_1 \u_fir.g_two_lanes.g_gate[1].u_update_gate.u_cell_clone_2  (.GATE(\u_fir.lane_on[1] ),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_u_fir_g_two_lanes_g_gate_1__u_update_gate_u_cell (.A(_2_));
 sky130_fd_sc_hd__sdlclkp_2 \u_fir.g_two_lanes.g_gate[10].u_update_gate.u_cell  (.GATE(_1_),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_2 \u_fir.g_error[0].u_error_gate.u_cell  (.GATE(_1_),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_2 clone_1_clockgate__9 (.GATE(_1_),
    .SCE(scan_en),
    .CLK(clk_core));
endmodule
