module ceq_fir #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [15:0]  wr_count,
  input  logic         running,
  input  logic         acquired,
  // the origin is even
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   origin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         dec_valid,
  input  logic         dec_mode,
  input  logic         sr_req,
  input  logic [9:0]   sr_index,
  input  logic [127:0] cb_rd_data,
  input  logic [31:0]  tm0_rd_data,
  input  logic [31:0]  tm1_rd_data,
  input  logic         tl_req,
  input  logic [7:0]   tl_addr,
  input  logic [31:0]  tl_data0,
  input  logic [31:0]  tl_data1,
  input  logic [3:0]   mu,
  input  logic [15:0]  conv_thr,
  input  logic [15:0]  restart_thr,
  input  logic [17:0]  scr_x_init,
  input  logic         out_room,
  output logic         dec_taken,
  output logic         rake_sel,
  output logic         eq_sel,
  output logic         sr_gnt,
  output logic [3:0]   cb_rd_en,
  output logic [31:0]  cb_rd_addr,
  output logic         tm_rd_en,
  output logic [7:0]   tm_rd_addr,
  output logic         tm0_wr_en,
  output logic [7:0]   tm0_wr_addr,
  output logic [31:0]  tm0_wr_data,
  output logic         tm1_wr_en,
  output logic [7:0]   tm1_wr_addr,
  output logic [31:0]  tm1_wr_data,
  output logic         tl_gnt,
  output logic         chip_valid,
  output logic [15:0]  chip_i,
  output logic [15:0]  chip_q,
  output logic         chip_s_i,
  output logic         chip_s_q,
  output logic [15:0]  chip_index,
  output logic         chip_mode,
  output logic         chip_slot_start,
  output logic         overflow,
  output logic         mode,
  output logic         converged,
  output logic [15:0]  slot_error
);

  localparam int UPDATE_LANES = LANES / 2;
  localparam logic [15:0] FIRST_CHIP = 16'd5120;
  localparam logic [15:0] FRAME_LAST = 16'd38399;
  localparam logic [11:0] SLOT_LAST = 12'd2559;
  // window end of chip 5120 with the origin at 0
  localparam logic [15:0] FIRST_WORD = 16'd5135;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    FORWARD,
    ACTIVE,
    HALT
  } state_t;

  state_t state;

  logic [5:0]  clear_addr;
  logic [15:0] step_chip;
  logic [11:0] slot_chip;
  logic [4:0]  phase;
  logic [15:0] end_word;
  logic [15:0] end_word_next;
  logic [9:0]  filter_ptr;
  logic [9:0]  update_ptr;
  logic        ready;
  logic        behind;
  logic        start;
  logic        issue;
  logic        last_issue;
  logic        strobe;
  logic        launch;
  logic        filter_busy;
  logic [4:1]  read_pipe;
  logic [1:0]  bank_pipe [3];
  logic        e1_valid;
  logic        e2_valid;
  logic        e3_valid;
  logic [1:0]  history;
  logic [1:0]  tap_set;
  logic [3:0]  tap_pair;
  logic        update_read;
  logic        update_issue;
  logic [UPDATE_LANES-1:0] lane_on;
  logic        writeback;
  logic [3:0]  writeback_pair;
  logic        write_bypass;
  logic [31:0] load_word0;
  logic [31:0] load_word1;
  logic [7:0]  tm_wr_addr;
  logic [3:0]  mu_slot;
  logic        scrambler_load;
  logic        scrambler_step;
  logic        sign_i;
  logic        sign_q;

  assign launch = state == IDLE && acquired;

  // start condition of the pending chip step
  logic symbol_end;
  logic slot_first;
  logic drained;

  assign symbol_end = slot_chip[3:0] == 4'hf;
  assign slot_first = slot_chip == 12'd0;
  assign drained = !filter_busy;
  assign start = state == ACTIVE && phase == 5'd0 && ready && (!symbol_end || out_room) && (!slot_first || drained);
  assign strobe = start && slot_first;
  assign issue = start || (phase != 5'd0 && !phase[4]);
  assign last_issue = phase == 5'd15;

  // sixteen read cycles and two spare ones. The update operands of a step must hold until its
  // last write-back, and tap loads get two free write cycles in every step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else if (start) begin
      phase <= 5'd1;
    end else if (phase == 5'd17) begin
      phase <= '0;
    end else if (phase != 5'd0) begin
      phase <= phase + 5'd1;
    end
  end

  // unit state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      overflow <= 1'b0;
    end else if (restart) begin
      state <= CLEAR;
      overflow <= 1'b0;
    end else if (behind && state != HALT) begin
      state <= HALT;
      overflow <= 1'b1;
    end else begin
      overflow <= 1'b0;
      case (state)
        CLEAR: begin
          if (clear_addr == 6'd63) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (acquired) begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (step_chip == FIRST_CHIP - 16'd1) begin
            state <= ACTIVE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else if (restart) begin
      clear_addr <= '0;
    end else if (state == CLEAR) begin
      clear_addr <= clear_addr + 6'd1;
    end
  end

  // window end of the pending step and the writer's lead over it
  always_comb begin
    if (restart) begin
      end_word_next = FIRST_WORD;
    end else if (launch) begin
      end_word_next = FIRST_WORD + {10'd0, origin[6:1]};
    end else if (last_issue) begin
      end_word_next = end_word + 16'd1;
    end else begin
      end_word_next = end_word;
    end
  end

  // only the sign and the 512-word mark are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] lead;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lead = wr_count + ~end_word_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_word <= FIRST_WORD;
      ready <= 1'b0;
      behind <= 1'b0;
    end else begin
      end_word <= end_word_next;
      ready <= !lead[15];
      behind <= running && !lead[15] && lead[14:9] != 6'd0;
    end
  end

  // frame and slot position of the pending step, counted through the fast-forward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_chip <= '0;
      slot_chip <= '0;
      history <= '0;
    end else if (restart) begin
      step_chip <= '0;
      slot_chip <= '0;
      history <= '0;
    end else begin
      if (state == FORWARD || last_issue) begin
        step_chip <= step_chip == FRAME_LAST ? 16'd0 : step_chip + 16'd1;
      end
      if (last_issue) begin
        slot_chip <= slot_chip == SLOT_LAST ? 12'd0 : slot_chip + 12'd1;
        history <= {history[0], mode};
      end
    end
  end

  assign scrambler_load = launch || (last_issue && step_chip == FRAME_LAST);
  assign scrambler_step = state == FORWARD || last_issue;

  // the scrambler state words are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] scrambler_x;
  logic [17:0] scrambler_y;
  /* verilator lint_on UNUSEDSIGNAL */

  // the scrambling code moves once a chip, and is open in reset for the reset values
  logic scrambler_clk;

  ceq_clock_gate u_scrambler_gate (
    .clk         (clk),
    .enable      (!rst_n || scrambler_load || scrambler_step),
    .test_enable (scan_en),
    .gated_clk   (scrambler_clk)
  );

  ceq_scrambler u_scrambler (
    .clk     (scrambler_clk),
    .rst_n   (rst_n),
    .load    (scrambler_load),
    .load_x  (scr_x_init),
    .load_y  (18'h3ffff),
    .step    (scrambler_step),
    .state_x (scrambler_x),
    .state_y (scrambler_y),
    .sign_i  (sign_i),
    .sign_q  (sign_q)
  );

  // chip tag, taken at the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      chip_slot_start <= 1'b0;
      chip_s_i <= 1'b0;
      chip_s_q <= 1'b0;
    end else if (last_issue) begin
      chip_index <= step_chip;
      chip_slot_start <= slot_first;
      chip_s_i <= sign_i;
      chip_s_q <= sign_q;
    end
  end

  // slot boundary: decision, sets and convergence
  logic [15:0] slot_error_next;
  logic        mode_next;
  logic        rake_sel_next;
  logic        eq_sel_next;
  logic        enter_eq;
  logic        converged_next;
  logic        update_next;
  logic [26:0] slot_sum;

  assign slot_error_next = slot_sum[26:25] != 2'd0 ? 16'h7fff : {1'b0, slot_sum[24:10]};
  assign enter_eq = dec_valid && dec_mode && !mode;
  assign mode_next = dec_valid ? dec_mode : mode;
  assign rake_sel_next = rake_sel ^ dec_valid;
  assign eq_sel_next = eq_sel ^ enter_eq;

  // the slot that ends is judged by its own thresholds
  logic [15:0] conv_slot;
  logic [15:0] restart_slot;

  always_comb begin
    if (enter_eq) begin
      converged_next = 1'b0;
    end else if (mode && slot_error_next < conv_slot) begin
      converged_next = 1'b1;
    end else if (mode && slot_error_next > restart_slot) begin
      converged_next = 1'b0;
    end else begin
      converged_next = converged;
    end
  end

  assign update_next = mode_next && !converged_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_taken <= 1'b0;
    end else if (restart) begin
      dec_taken <= 1'b0;
    end else begin
      dec_taken <= strobe && dec_valid;
    end
  end

  // the slot settings load at a strobe or a restart, and the gate is open in reset.
  // Every copy loads on the same strobe, so all lanes switch on one chip.
  logic slot_clk;

  ceq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!rst_n || restart || strobe),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      rake_sel <= 1'b0;
      eq_sel <= 1'b0;
      converged <= 1'b0;
      tap_set <= '0;
      update_read <= 1'b0;
      lane_on <= '0;
      slot_error <= '0;
      mu_slot <= '0;
      conv_slot <= '0;
      restart_slot <= '0;
    end else if (restart) begin
      // the read group and the slot settings reload at the first strobe
      mode <= 1'b0;
      rake_sel <= 1'b0;
      eq_sel <= 1'b0;
      converged <= 1'b0;
      lane_on <= '0;
      slot_error <= '0;
    end else begin
      // the gate opens here only on a strobe
      mode <= mode_next;
      rake_sel <= rake_sel_next;
      eq_sel <= eq_sel_next;
      converged <= converged_next;
      tap_set <= {mode_next, mode_next ? eq_sel_next : rake_sel_next};
      update_read <= update_next;
      lane_on <= {UPDATE_LANES{update_next}};
      slot_error <= slot_error_next;
      mu_slot <= mu;
      conv_slot <= conv_thr;
      restart_slot <= restart_thr;
    end
  end

  assign chip_mode = mode;

  // read pointers: filter word n-k and update word n-2-k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_ptr <= '0;
      update_ptr <= '0;
    end else if (launch) begin
      filter_ptr <= end_word_next[9:0];
      update_ptr <= end_word_next[9:0] - 10'd2;
    end else if (issue) begin
      filter_ptr <= last_issue ? filter_ptr + 10'd16 : filter_ptr - 10'd1;
      update_ptr <= last_issue ? update_ptr + 10'd16 : update_ptr - 10'd1;
    end
  end

  assign update_issue = strobe ? update_next : update_read;

  // the filter and update banks share bit 0, the searcher gets the other two
  assign sr_gnt = sr_req && !(issue && sr_index[0] == filter_ptr[0]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cb_rd_en[bank] <= 1'b0;
        cb_rd_addr[8*bank +: 8] <= '0;
      end else if (issue && filter_ptr[1:0] == bank) begin
        cb_rd_en[bank] <= 1'b1;
        cb_rd_addr[8*bank +: 8] <= filter_ptr[9:2];
      end else if (issue && update_ptr[1:0] == bank) begin
        cb_rd_en[bank] <= update_issue;
        cb_rd_addr[8*bank +: 8] <= update_ptr[9:2];
      end else if (sr_gnt && sr_index[1:0] == bank) begin
        cb_rd_en[bank] <= 1'b1;
        cb_rd_addr[8*bank +: 8] <= sr_index[9:2];
      end else begin
        cb_rd_en[bank] <= 1'b0;
      end
    end
  end

  // tap pair k from the active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm_rd_en <= 1'b0;
      tap_pair <= '0;
    end else begin
      tm_rd_en <= issue && !restart;
      if (issue) begin
        tap_pair <= phase[3:0];
      end
    end
  end

  assign tm_rd_addr = {2'b00, tap_set, tap_pair};

  // read pipeline: 1 in the macro, 2 data captured, 3 partial products, 4 accumulated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      bank_pipe <= '{default: '0};
      chip_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else if (restart) begin
      read_pipe <= '0;
      chip_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[3:1], tm_rd_en};
      bank_pipe[0] <= filter_ptr[1:0];
      bank_pipe[1] <= bank_pipe[0];
      bank_pipe[2] <= bank_pipe[1];
      chip_valid <= read_pipe[4] && !read_pipe[3];
      e1_valid <= chip_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  logic accumulate_first;
  logic operand_load;
  logic chip_done;

  assign accumulate_first = read_pipe[3] && !read_pipe[4];
  assign operand_load = read_pipe[1] && !read_pipe[2];
  assign chip_done = read_pipe[4] && !read_pipe[3];
  assign filter_busy = read_pipe[2] || read_pipe[3] || read_pipe[4] || chip_valid || e1_valid || e2_valid || e3_valid;

  logic [1:0]  update_bank;
  logic [31:0] filter_word;
  logic [31:0] update_word;

  assign update_bank = bank_pipe[2] ^ 2'd2;
  assign filter_word = cb_rd_data[32*bank_pipe[2] +: 32];
  assign update_word = cb_rd_data[32*update_bank +: 32];

  // filter lanes: TM0 taps with even samples, TM1 taps with odd samples
  logic filter_clk;

  ceq_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_busy),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  logic [27:0] acc0_i;
  logic [27:0] acc0_q;
  logic [19:0] power0;
  logic [27:0] acc1_i;
  logic [27:0] acc1_q;
  logic [19:0] power1;

  ceq_mac_lane u_mac0 (
    .clk    (filter_clk),
    .tap    (tm0_rd_data),
    .sample (filter_word[31:16]),
    .first  (accumulate_first),
    .acc_i  (acc0_i),
    .acc_q  (acc0_q),
    .power  (power0)
  );

  ceq_mac_lane u_mac1 (
    .clk    (filter_clk),
    .tap    (tm1_rd_data),
    .sample (filter_word[15:0]),
    .first  (accumulate_first),
    .acc_i  (acc1_i),
    .acc_q  (acc1_q),
    .power  (power1)
  );

  // combined chip
  function automatic logic [15:0] chip_scale(logic [27:0] left, logic [27:0] right);
    logic [18:0] total;
    logic [15:0] result;
    total = 19'(({left[27], left} + {right[27], right}) >> 10);
    if (total[18:15] == {4{total[15]}}) begin
      result = total[15:0];
    end else begin
      result = {total[18], {15{~total[18]}}};
    end
    return result;
  endfunction

  logic [20:0] window_power;

  logic done_clk;

  ceq_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (filter_busy && chip_done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    chip_i <= chip_scale(acc0_i, acc1_i);
    chip_q <= chip_scale(acc0_q, acc1_q);
    window_power <= {1'b0, power0} + {1'b0, power1};
  end

  // error against the pilot chip, and the step size
  function automatic logic [11:0] error_scale(logic [16:0] reference, logic [15:0] value);
    logic [16:0] difference;
    logic [11:0] result;
    difference = reference - {value[15], value};
    if (difference[16:11] == {6{difference[11]}}) begin
      result = difference[11:0];
    end else begin
      result = {difference[16], {11{~difference[16]}}};
    end
    return result;
  endfunction

  logic [16:0] reference_i;
  logic [16:0] reference_q;

  always_comb begin
    case ({chip_s_i, chip_s_q})
      2'b00: begin
        reference_i = 17'sd0;
        reference_q = 17'sd256;
      end
      2'b01: begin
        reference_i = 17'sd256;
        reference_q = 17'sd0;
      end
      2'b10: begin
        reference_i = -17'sd256;
        reference_q = 17'sd0;
      end
      default: begin
        reference_i = 17'sd0;
        reference_q = -17'sd256;
      end
    endcase
  end

  logic [4:0] power_msb;
  logic [5:0] shift_sum;
  logic [4:0] step_shift;

  always_comb begin
    power_msb = '0;
    for (int index = 0; index < 21; index++) begin
      if (window_power[index]) begin
        power_msb = 5'(index);
      end
    end
  end

  assign shift_sum = {1'b0, power_msb} + {2'b00, mu_slot};
  assign step_shift = shift_sum >= 6'd10 ? 5'(shift_sum - 6'd10) : 5'd0;

  // errors of the last two chips, by parity of t
  logic [23:0] error_buffer [2];
  logic [4:0]  shift_buffer [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_error
    logic        error_clk;
    logic [23:0] word;

    ceq_clock_gate u_error_gate (
      .clk         (clk),
      .enable      (filter_busy && chip_valid && chip_index[0] == 1'(parity)),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      word <= {error_scale(reference_i, chip_i), error_scale(reference_q, chip_q)};
    end

    assign error_buffer[parity] = word;
  end

  // The first update steps after power-up can read the step size before any
  // chip has written it, so unlike error_buffer (masked by history) it is reset.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_buffer[0] <= 5'd0;
      shift_buffer[1] <= 5'd0;
    end else if (chip_valid) begin
      shift_buffer[chip_index[0]] <= step_shift;
    end
  end

  // slot error
  logic [23:0] error_now;
  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [15:0] square_scaled;

  assign error_now = error_buffer[chip_index[0]];

  ceq_product_csa #(
    .A_WIDTH  (12),
    .B_WIDTH  (12),
    .WIDTH    (24),
    .SUBTRACT (1'b0)
  ) u_square (
    .clk   (filter_clk),
    .a     ({error_now[11:0], error_now[23:12]}),
    .b     ({error_now[11:0], error_now[23:12]}),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge filter_clk) begin
    square_scaled <= 16'((square_sum + square_carry) >> 8);
  end

  logic sum_clk;

  ceq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (!rst_n || restart || e3_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum <= '0;
    end else if (restart) begin
      slot_sum <= '0;
    end else begin
      slot_sum <= (chip_slot_start ? 27'd0 : slot_sum) + {11'd0, square_scaled};
    end
  end

  // update operands of the step: e(t-2), zero unless chip t-2 was an equalizer chip
  logic [23:0] update_error;
  logic [4:0]  update_shift;

  assign update_error = history[1] ? error_buffer[step_chip[0]] : 24'd0;
  assign update_shift = shift_buffer[step_chip[0]];

  // update lanes and the tap write port
  logic [31:0] tap_next0;
  logic [31:0] tap_next1;
  logic [1:0]  writeback_en;

  assign writeback = read_pipe[4] && lane_on[0];

  if (UPDATE_LANES == 2) begin : g_two_lanes
    logic [1:0] update_clk;

    for (genvar lane = 0; lane < 2; lane++) begin : g_gate
      ceq_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (lane_on[lane]),
        .test_enable (scan_en),
        .gated_clk   (update_clk[lane])
      );
    end

    ceq_nlms_lane u_nlms0 (
      .clk      (update_clk[0]),
      .load     (operand_load),
      .error    (update_error),
      .shift    (update_shift),
      .tap      (tm0_rd_data),
      .sample   (update_word[31:16]),
      .tap_next (tap_next0)
    );

    ceq_nlms_lane u_nlms1 (
      .clk      (update_clk[1]),
      .load     (operand_load),
      .error    (update_error),
      .shift    (update_shift),
      .tap      (tm1_rd_data),
      .sample   (update_word[15:0]),
      .tap_next (tap_next1)
    );

    assign writeback_en = {read_pipe[4] && lane_on[1], writeback};
  end else begin : g_one_lane
    // one lane: TM0 in steps with even t, TM1 with odd t
    logic update_clk;
    logic update_odd;

    ceq_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (lane_on[0]),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_odd <= 1'b0;
      end else if (operand_load) begin
        update_odd <= step_chip[0];
      end
    end

    ceq_nlms_lane u_nlms0 (
      .clk      (update_clk),
      .load     (operand_load),
      .error    (update_error),
      .shift    (update_shift),
      .tap      (update_odd ? tm1_rd_data : tm0_rd_data),
      .sample   (update_odd ? update_word[15:0] : update_word[31:16]),
      .tap_next (tap_next0)
    );

    assign tap_next1 = tap_next0;
    assign writeback_en = {writeback && update_odd, writeback && !update_odd};
  end

  // write-backs come sixteen in a row, so a wrapping count gives the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pair <= '0;
    end else if (restart) begin
      writeback_pair <= '0;
    end else if (writeback) begin
      writeback_pair <= writeback_pair + 4'd1;
    end
  end

  assign tl_gnt = tl_req && state != CLEAR && !writeback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm0_wr_en <= 1'b0;
      tm1_wr_en <= 1'b0;
      tm_wr_addr <= '0;
      write_bypass <= 1'b0;
    end else if (state == CLEAR) begin
      tm0_wr_en <= 1'b1;
      tm1_wr_en <= 1'b1;
      tm_wr_addr <= {2'b00, clear_addr};
      write_bypass <= 1'b1;
    end else if (writeback) begin
      tm0_wr_en <= writeback_en[0];
      tm1_wr_en <= writeback_en[1];
      tm_wr_addr <= {2'b00, tap_set, writeback_pair};
      write_bypass <= 1'b0;
    end else if (tl_gnt) begin
      tm0_wr_en <= 1'b1;
      tm1_wr_en <= 1'b1;
      tm_wr_addr <= tl_addr;
      write_bypass <= 1'b1;
    end else begin
      tm0_wr_en <= 1'b0;
      tm1_wr_en <= 1'b0;
    end
  end

  // a load word is zero unless granted, which is also the clearing value
  always_ff @(posedge clk) begin
    load_word0 <= {32{tl_gnt}} & tl_data0;
    load_word1 <= {32{tl_gnt}} & tl_data1;
  end

  assign tm0_wr_addr = tm_wr_addr;
  assign tm1_wr_addr = tm_wr_addr;
  assign tm0_wr_data = write_bypass ? load_word0 : tap_next0;
  assign tm1_wr_data = write_bypass ? load_word1 : tap_next1;

  // a tap word is never read and written in the same cycle
  assert property (@(posedge clk) !(tm_rd_en && tm0_wr_en && tm_rd_addr == tm0_wr_addr));
  assert property (@(posedge clk) !(tm_rd_en && tm1_wr_en && tm_rd_addr == tm1_wr_addr));

endmodule
