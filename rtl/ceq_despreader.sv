module ceq_despreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        chip_valid,
  input  logic [15:0] chip_i,
  input  logic [15:0] chip_q,
  input  logic        chip_s_i,
  input  logic        chip_s_q,
  // the phase within the symbol is all that is used of the index
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] chip_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        chip_mode,
  input  logic        chip_slot_start,
  input  logic [14:0] code_enable,
  input  logic [59:0] code_ovsf,
  input  logic [3:0]  rake_shift,
  input  logic [3:0]  eq_shift,
  input  logic        test_enable,
  output logic        sym_valid,
  output logic [20:0] sym_i,
  output logic [20:0] sym_q,
  output logic [3:0]  sym_code,
  output logic [3:0]  sym_shift,
  output logic [14:0] active_code_enable
);

  // code set of the current slot
  logic [59:0] active_ovsf;
  logic [3:0]  active_rake_shift;
  logic [3:0]  active_eq_shift;

  logic slot_clk;

  // open in reset, as the command unit's configuration gate
  ceq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!rst_n || (chip_valid && chip_slot_start)),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_code_enable <= 15'h7fff;
      active_ovsf <= 60'hfedcba987654321;
      active_rake_shift <= 4'd6;
      active_eq_shift <= 4'd6;
    end else begin
      active_code_enable <= code_enable;
      active_ovsf <= code_ovsf;
      active_rake_shift <= rake_shift;
      active_eq_shift <= eq_shift;
    end
  end

  // descrambling
  // z = y * conj(S) is s_i * (yI + s*yQ, yQ - s*yI) with s = s_i * s_q, so only the
  // rotation is done here and the common sign joins the code sign in each update.
  logic        flip;
  logic [16:0] y_i;
  logic [16:0] y_q;
  logic [16:0] rotated_i;
  logic [16:0] rotated_q;
  logic [16:0] chip_rot_i;
  logic [16:0] chip_rot_q;
  logic        chip_negate;
  logic [3:0]  chip_phase;
  logic        chip_eq;

  assign flip = chip_s_i ^ chip_s_q;
  assign y_i = {chip_i[15], chip_i};
  assign y_q = {chip_q[15], chip_q};
  assign rotated_i = flip ? y_i - y_q : y_i + y_q;
  assign rotated_q = flip ? y_q + y_i : y_q - y_i;

  logic chip_clk;

  ceq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (test_enable),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chip_rot_i <= rotated_i;
    chip_rot_q <= rotated_q;
    chip_negate <= chip_s_i;
    chip_phase <= chip_index[3:0];
    chip_eq <= chip_mode;
  end

  // codes still to update for the current chip
  logic [14:0] pending;
  logic [3:0]  next_code;

  // The steps of a symbol's last chip put its burst into the output queue, one code per
  // cycle. A restart drops the steps of any other chip, but lets these finish, so that a
  // burst that has begun to leave leaves whole.
  logic last_chip;
  logic drop;

  assign last_chip = chip_phase == 4'd15;
  assign drop = restart && !last_chip;

  always_comb begin
    next_code = 4'd0;
    for (int c = 14; c >= 0; c--) begin
      if (pending[c]) begin
        next_code = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (drop) begin
      pending <= '0;
    end else if (chip_valid && !restart) begin
      pending <= chip_slot_start ? code_enable : active_code_enable;
    end else begin
      // drop the lowest set bit
      pending <= pending & (pending - 15'd1);
    end
  end

  // read stage
  logic [20:0] acc_i [15];
  logic [20:0] acc_q [15];
  logic        code_sign;
  logic [20:0] wide_i;
  logic [20:0] wide_q;
  logic        step_valid;
  logic [3:0]  step_code;
  logic [20:0] step_base_i;
  logic [20:0] step_base_q;
  logic [20:0] step_term_i;
  logic [20:0] step_term_q;

  ceq_ovsf u_ovsf (
    .code (active_ovsf[4*next_code +: 4]),
    .chip (chip_phase),
    .sign (code_sign)
  );

  assign wide_i = {{4{chip_rot_i[16]}}, chip_rot_i};
  assign wide_q = {{4{chip_rot_q[16]}}, chip_rot_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= |pending && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pending) begin
      step_code <= next_code;
      step_base_i <= chip_phase == 4'd0 ? 21'd0 : acc_i[next_code];
      step_base_q <= chip_phase == 4'd0 ? 21'd0 : acc_q[next_code];
      step_term_i <= code_sign ^ chip_negate ? -wide_i : wide_i;
      step_term_q <= code_sign ^ chip_negate ? -wide_q : wide_q;
    end
  end

  // accumulate stage
  logic [20:0] sum_i;
  logic [20:0] sum_q;

  assign sum_i = step_base_i + step_term_i;
  assign sum_q = step_base_q + step_term_q;

  // each code's accumulator is clocked only when its step is written, and is a register of
  // its own so that no memory with several write clocks is inferred
  for (genvar code = 0; code < 15; code++) begin : g_acc
    logic        acc_clk;
    logic [20:0] row_i;
    logic [20:0] row_q;

    ceq_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (step_valid && step_code == 4'(code)),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      row_i <= sum_i;
      row_q <= sum_q;
    end

    assign acc_i[code] = row_i;
    assign acc_q[code] = row_q;
  end

  // symbol burst after the last chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= step_valid && last_chip;
    end
  end

  logic sym_clk;

  ceq_clock_gate u_sym_gate (
    .clk         (clk),
    .enable      (step_valid && last_chip),
    .test_enable (test_enable),
    .gated_clk   (sym_clk)
  );

  always_ff @(posedge sym_clk) begin
    sym_i <= sum_i;
    sym_q <= sum_q;
    sym_code <= step_code;
    sym_shift <= chip_eq ? active_eq_shift : active_rake_shift;
  end

endmodule
