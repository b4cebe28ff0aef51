// clock gates, which read_liberty leaves out
`define CLOCK_GATE(name) \
module name (input CLK, input GATE, input SCE, output GCLK); \
  reg enable; \
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE; \
  assign GCLK = CLK & enable; \
endmodule

// lockup latches
`define LATCH_LOW(name) \
module name (input D, input GATE_N, output Q); \
  reg state; \
  always @(D or GATE_N) if (!GATE_N) state = D; \
  assign Q = state; \
endmodule

/* verilator lint_off LATCH */
`CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_1)
`CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_2)
`CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_4)
`LATCH_LOW(sky130_fd_sc_hd__dlxtn_1)
`LATCH_LOW(sky130_fd_sc_hd__dlxtn_2)
`LATCH_LOW(sky130_fd_sc_hd__dlxtn_4)
/* verilator lint_on LATCH */
