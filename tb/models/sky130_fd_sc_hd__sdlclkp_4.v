module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
