module ceq_sram_256x32 (
  input  logic        clk_write,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        test_enable,
  output logic [31:0] read_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;
  logic        write_clk;
  logic        read_clk;
  logic        write_done;
  logic        read_done;

  // port clocks
  // the write clock runs one cycle past each write, so that the macro latches its chip
  // select high again and a later read of the same address is not taken for a collision
  always_ff @(posedge clk_write) begin
    write_done <= write_en;
  end

  ceq_clock_gate u_write_gate (
    .clk         (clk_write),
    .enable      (write_en | write_done),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // the read clock also runs one cycle past each read: the macro holds the word line of
  // the row that it read for as long as its clock stays low, and a write of port 0 into
  // that row then leaves the cells between the rails at ss, so the extra edge latches its
  // chip select high again and the word line falls (design review V3)
  ceq_clock_gate u_read_gate (
    .clk         (clk_read),
    .enable      (read_en | read_done),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (dout0_unused),
    .clk1   (read_clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (dout1)
  );

  // read data arrives after the falling edge, so capture it right at the pins, in the
  // cycle after a read only
  always_ff @(posedge clk_read) begin
    read_done <= read_en;
  end

  always_ff @(posedge clk_read) begin
    if (read_done) read_data <= dout1;
  end

endmodule
