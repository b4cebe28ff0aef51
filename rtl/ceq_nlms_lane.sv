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

  always_ff @(posedge clk) begin
    if (load) begin
      error_i <= error[23:12];
      error_q <= error[11:0];
      shift_q <= shift;
    end
  end

  // partial products of e * conj(x)
  logic [7:0]  x_i;
  logic [7:0]  x_q;
  logic [20:0] real_sum;
  logic [20:0] real_carry;
  logic [20:0] imag_sum;
  logic [20:0] imag_carry;

  assign x_i = sample[15:8];
  assign x_q = sample[7:0];

  ceq_product_csa #(
    .A_WIDTH  (12),
    .B_WIDTH  (8),
    .WIDTH    (21),
    .SUBTRACT (1'b0)
  ) u_real (
    .clk   (clk),
    .a     ({error_q, error_i}),
    .b     ({x_q, x_i}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  ceq_product_csa #(
    .A_WIDTH  (12),
    .B_WIDTH  (8),
    .WIDTH    (21),
    .SUBTRACT (1'b1)
  ) u_imag (
    .clk   (clk),
    .a     ({error_i, error_q}),
    .b     ({x_q, x_i}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic [31:0] tap_product;

  always_ff @(posedge clk) begin
    tap_product <= tap;
  end

  // final adders
  logic [20:0] product_i;
  logic [20:0] product_q;
  logic [31:0] tap_scale;

  always_ff @(posedge clk) begin
    product_i <= real_sum + real_carry;
    product_q <= imag_sum + imag_carry;
    tap_scale <= tap_product;
  end

  // (v + 2^(ns-1)) >>> ns taken as ((2v >>> ns) + 1) >>> 1, which needs no special case
  // for ns = 0 and no wider sum for large ns
  function automatic logic [21:0] round_shift(logic [20:0] value, logic [4:0] amount);
    logic [21:0] doubled;
    doubled = $signed({value, 1'b0}) >>> amount;
    return 22'(({doubled[21], doubled} + 23'd1) >> 1);
  endfunction

  // normalized step
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic [31:0] tap_add;

  always_ff @(posedge clk) begin
    term_i <= clamp16(round_shift(product_i, shift_q));
    term_q <= clamp16(round_shift(product_q, shift_q));
    tap_add <= tap_scale;
  end

  // this sum feeds the tap memory write port directly
  assign tap_next = {clamp16(22'($signed(tap_add[31:16])) + 22'($signed(term_i))),
                     clamp16(22'($signed(tap_add[15:0])) + 22'($signed(term_q)))};

endmodule
