module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
