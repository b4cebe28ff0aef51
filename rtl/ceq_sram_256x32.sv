module ceq_sram_256x32 (
  input  logic        clk_write,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_write),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (dout0_unused),
    .clk1   (clk_read),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (dout1)
  );

  // read data arrives after the falling edge, so capture it right at the pins
  always_ff @(posedge clk_read) begin
    read_data <= dout1;
  end

endmodule
