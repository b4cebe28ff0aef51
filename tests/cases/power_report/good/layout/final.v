module tiny (clk,
    d,
    en,
    sel,
    y);
 input clk;
 input d;
 input en;
 input sel;
 output y;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire clknet_0_clk;
 wire net1;
 wire \u_a.q[0] ;
 wire \u_a.q[1] ;
 wire \u_b.count ;
 wire \u_b.gclk ;
 wire \u_m.rd ;
 wire \u_m.rd_q ;

 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(en));
 sky130_fd_sc_hd__mux2_1 _10_ (.A0(\u_a.q[0] ),
    .A1(d),
    .S(en),
    .X(_01_));
 sky130_fd_sc_hd__a22o_1 _11_ (.A1(_03_),
    .A2(\u_a.q[1] ),
    .B1(net1),
    .B2(\u_a.q[0] ),
    .X(_02_));
 sky130_fd_sc_hd__inv_1 _12_ (.A(net1),
    .Y(_03_));
 sky130_fd_sc_hd__inv_1 _13_ (.A(\u_b.count ),
    .Y(_04_));
 sky130_fd_sc_hd__inv_1 _14_ (.A(en),
    .Y(_05_));
 sky130_fd_sc_hd__clkbuf_1 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sky130_fd_sc_hd__buf_1 output1 (.A(\u_b.count ),
    .X(y));
 sky130_fd_sc_hd__buf_1 rebuffer1 (.A(en),
    .X(net1));
 sky130_fd_sc_hd__dfxtp_1 \u_a.q[0]$_DFFE_PP_  (.D(_01_),
    .Q(\u_a.q[0] ),
    .CLK(clknet_0_clk));
 sky130_fd_sc_hd__dfxtp_1 \u_a.q[1]$_DFFE_PP_  (.D(_02_),
    .Q(\u_a.q[1] ),
    .CLK(clknet_0_clk));
 sky130_fd_sc_hd__dfxtp_1 \u_b.count$_DFF_P_  (.D(_04_),
    .Q(\u_b.count ),
    .CLK(\u_b.gclk ));
 sky130_fd_sc_hd__sdlclkp_4 \u_b.u_gate.u_cell  (.CLK(clknet_0_clk),
    .GATE(sel),
    .SCE(1'b0),
    .GCLK(\u_b.gclk ));
 tiny_sram \u_m.u_macro  (.clk0(clknet_0_clk),
    .csb0(_05_),
    .web0(_05_),
    .din0(\u_a.q[0] ),
    .clk1(clknet_0_clk),
    .csb1(sel),
    .dout1(\u_m.rd ));
 sky130_fd_sc_hd__dfxtp_1 \u_m.rd_q$_DFF_P_  (.D(\u_m.rd ),
    .Q(\u_m.rd_q ),
    .CLK(clknet_0_clk));
endmodule
