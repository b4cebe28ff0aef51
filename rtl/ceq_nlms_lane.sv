module ceq_nlms_lane (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] error,
  input  logic [4:0]  shift,
  input  logic [31:0] tap,
  input  logic [15:0] sample,
  output logic [31:0] tap_next
);

  function automatic logic [15:0] clamp16(logic [21:0] value);
    logic [15:0] result;
    if (value[21:15] == {7{value[15]}}) begin
      result = value[15:0];
    end else begin
      result = {value[21], {15{~value[21]}}};
    end
    return result;
  endfunction

  // error and step size of the chip two steps back
  logic [11:0] error_i;
  logic [11:0] error_q;
  logic [4:0]  shift_q;

  // a shift beyond 21 rounds every product to zero, as 21 does, and keeps the sum in 22 bits
  always_ff @(posedge clk) begin
    if (load) begin
      error_i <= error[23:12];
      error_q <= error[11:0];
      shift_q <= shift > 5'd21 ? 5'd21 : shift;
    end
  end

  // partial products of e * conj(x)
  logic [7:0]  x_i;
  logic [7:0]  x_q;
  logic [21:0] real_sum;
  logic [21:0] real_carry;
  logic [21:0] imag_sum;
  logic [21:0] imag_carry;

  assign x_i = sample[15:8];
  assign x_q = sample[7:0];

  ceq_product_csa #(
    .A_WIDTH  (12),
    .B_WIDTH  (8),
    .WIDTH    (22),
    .SUBTRACT (1'b0)
  ) u_real (
    .a     ({error_q, error_i}),
    .b     ({x_q, x_i}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  ceq_product_csa #(
    .A_WIDTH  (12),
    .B_WIDTH  (8),
    .WIDTH    (22),
    .SUBTRACT (1'b1)
  ) u_imag (
    .a     ({error_i, error_q}),
    .b     ({x_q, x_i}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic [21:0] real_sum_q;
  logic [21:0] real_carry_q;
  logic [21:0] imag_sum_q;
  logic [21:0] imag_carry_q;
  logic [31:0] tap_product;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    tap_product <= tap;
  end

  // final adders, with half a step added to round to nearest
  logic [21:0] half_step;
  logic [21:0] product_i;
  logic [21:0] product_q;
  logic [31:0] tap_scale;

  assign half_step = 22'((23'd1 << shift_q) >> 1);

  always_ff @(posedge clk) begin
    product_i <= real_sum_q + real_carry_q + half_step;
    product_q <= imag_sum_q + imag_carry_q + half_step;
    tap_scale <= tap_product;
  end

  // normalised step
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic [31:0] tap_add;

  always_ff @(posedge clk) begin
    term_i <= clamp16($signed(product_i) >>> shift_q);
    term_q <= clamp16($signed(product_q) >>> shift_q);
    tap_add <= tap_scale;
  end

  // this sum feeds the tap memory write port directly
  assign tap_next = {clamp16(22'($signed(tap_add[31:16])) + 22'($signed(term_i))),
                     clamp16(22'($signed(tap_add[15:0])) + 22'($signed(term_q)))};

endmodule
