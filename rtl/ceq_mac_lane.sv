module ceq_mac_lane (
  input  logic        clk,
  input  logic [31:0] tap,
  input  logic [15:0] sample,
  input  logic        first,
  output logic [27:0] acc_i,
  output logic [27:0] acc_q,
  output logic [19:0] power
);

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [7:0]  x_i;
  logic [7:0]  x_q;

  assign tap_i = tap[31:16];
  assign tap_q = tap[15:0];
  assign x_i = sample[15:8];
  assign x_q = sample[7:0];

  // partial products: w * x and |x|^2
  logic [27:0] real_sum;
  logic [27:0] real_carry;
  logic [27:0] imag_sum;
  logic [27:0] imag_carry;
  logic [19:0] power_sum;
  logic [19:0] power_carry;

  ceq_product_csa #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .WIDTH    (28),
    .SUBTRACT (1'b1)
  ) u_real (
    .clk   (clk),
    .a     ({tap_q, tap_i}),
    .b     ({x_q, x_i}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  ceq_product_csa #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .WIDTH    (28),
    .SUBTRACT (1'b0)
  ) u_imag (
    .clk   (clk),
    .a     ({tap_q, tap_i}),
    .b     ({x_i, x_q}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  ceq_product_csa #(
    .A_WIDTH  (8),
    .B_WIDTH  (8),
    .WIDTH    (20),
    .SUBTRACT (1'b0)
  ) u_power (
    .clk   (clk),
    .a     ({x_q, x_i}),
    .b     ({x_q, x_i}),
    .sum   (power_sum),
    .carry (power_carry)
  );

  // final adders fold into the accumulators
  always_ff @(posedge clk) begin
    if (first) begin
      acc_i <= real_sum + real_carry;
      acc_q <= imag_sum + imag_carry;
      power <= power_sum + power_carry;
    end else begin
      acc_i <= acc_i + real_sum + real_carry;
      acc_q <= acc_q + imag_sum + imag_carry;
      power <= power + power_sum + power_carry;
    end
  end

endmodule
