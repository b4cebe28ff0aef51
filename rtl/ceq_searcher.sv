module ceq_searcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         acq_start,
  input  logic         running,
  input  logic [15:0]  wr_count,
  input  logic [17:0]  scr_x_init,
  input  logic [3:0]   finger_shift,
  input  logic [6:0]   spread_on,
  input  logic [6:0]   spread_off,
  input  logic [4:0]   geom_on,
  input  logic [4:0]   geom_off,
  input  logic [1:0]   forced_mode,
  input  logic         sr_gnt,
  input  logic [127:0] cb_rd_data,
  input  logic [31:0]  dp_rd_data,
  input  logic         tl_gnt,
  input  logic         rake_sel,
  input  logic         eq_sel,
  input  logic         dec_taken,
  output logic         sr_req,
  output logic [9:0]   sr_index,
  output logic         dp_wr_en,
  output logic [7:0]   dp_wr_addr,
  output logic [31:0]  dp_wr_data,
  output logic         dp_rd_en,
  output logic [7:0]   dp_rd_addr,
  output logic         tl_req,
  output logic [7:0]   tl_addr,
  output logic [31:0]  tl_data0,
  output logic [31:0]  tl_data1,
  output logic         acquired,
  output logic [6:0]   origin,
  output logic         dec_valid,
  output logic         dec_mode,
  output logic [6:0]   status_spread,
  output logic [4:0]   status_geometry,
  output logic [2:0]   status_fingers,
  output logic [6:0]   status_peak
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    DRAIN,
    FINISH,
    PEAK,
    LEVEL,
    SHAPE,
    CLOSE
  } state_t;

  // the acquisition is followed through wr_count alone
  logic unused_inputs;
  assign unused_inputs = acq_start ^ running;

  function automatic logic [4:0] msb32(input logic [31:0] value);
    msb32 = '0;
    for (int i = 1; i < 32; i++) begin
      if (value[i]) begin
        msb32 = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] msb16(input logic [15:0] value);
    msb16 = '0;
    for (int i = 1; i < 16; i++) begin
      if (value[i]) begin
        msb16 = 4'(i);
      end
    end
  endfunction

  logic engine_clk;

  // word tracking
  logic        seen_parity;
  logic        word_written;
  logic        first_of_block;
  logic        first_of_frame;
  logic [3:0]  track_block;
  logic [3:0]  track_slot;
  logic        track_parity;
  logic        decision_request;
  logic        decision_take;
  logic        decision_start;
  logic [17:0] track_x;
  logic [17:0] track_y;
  logic [17:0] saved_x [2];
  logic [17:0] saved_y [2];

  // block engine
  state_t      state;
  logic [7:0]  block_number;
  logic [3:0]  slot_block;
  logic        slot_parity;
  logic        block_due;
  logic [15:0] block_lag;
  logic [2:0]  pass;
  logic [2:0]  next_pass;
  logic        pass_start;
  logic [8:0]  read_offset;
  logic        last_request;
  logic [2:0]  granted;
  logic        arrive;
  logic [8:0]  arrival;
  logic        pilot_i;
  logic        pilot_q;
  logic [3:0]  drain_index;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [29:0] energy;
  logic [2:0]  energy_valid;
  logic [6:0]  write_h [2];
  logic [32:0] accumulated;

  // decision
  logic [1:0]  read_pipe;
  logic [7:0]  scan_issue;
  logic [6:0]  scan_h;
  logic [3:0]  decision_shift;
  logic [6:0]  spread_threshold;
  logic [4:0]  geom_threshold;
  logic [1:0]  decision_forced;
  logic        decision_first;
  logic [1:0]  profile_valid;
  logic [31:0] peak_energy;
  logic [31:0] mean;
  logic [31:0] level;
  logic [31:0] previous_energy;
  logic        above;
  logic        rising;
  logic        in_window;
  logic        above_previous;
  logic        rising_previous;
  logic        in_window_previous;
  logic        shape_step;
  logic        new_finger;
  logic        found;
  logic [6:0]  first_h;
  logic [6:0]  peak;
  logic [4:0]  geometry;
  logic [6:0]  spread;
  logic [2:0]  finger_count;
  logic [5:0]  origin_pair;
  logic [5:0]  peak_pair;
  logic [6:0]  finger_h [4];
  logic        equalizer_wanted;
  logic        new_mode;
  logic        switching;

  // estimates and tap loads
  logic        estimate_armed;
  logic [3:0]  capture;
  logic [16:0] negated_i;
  logic [16:0] negated_q;
  logic [15:0] magnitude;
  logic signed [16:0] finger_i [4];
  logic signed [16:0] finger_q [4];
  logic        load_start;
  logic        loading;
  logic        load_equalizer;
  logic [3:0]  load_pair;
  logic [5:0]  load_h;
  logic [3:0]  scale_shift;
  logic [5:0]  load_address;
  logic [3:0]  match;
  logic [16:0] selected_i;
  logic [16:0] selected_q;
  logic        selected_odd;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [31:0] tap;
  logic        gate_enable;

  // newest word and its code state
  assign word_written = wr_count[0] ^ seen_parity;
  assign first_of_block = wr_count[7:0] == 8'd1;
  assign first_of_frame = first_of_block && track_block == 4'd0 && track_slot == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_parity <= 1'b0;
      track_block <= '0;
      track_slot <= '0;
      track_parity <= 1'b0;
      decision_request <= 1'b0;
    end else if (restart) begin
      seen_parity <= 1'b0;
      track_block <= '0;
      track_slot <= '0;
      track_parity <= 1'b0;
      decision_request <= 1'b0;
    end else begin
      seen_parity <= wr_count[0];
      if (word_written && first_of_block && track_block == 4'd4) begin
        decision_request <= 1'b1;
      end else if (decision_take) begin
        decision_request <= 1'b0;
      end
      if (word_written && wr_count[7:0] == 8'd0) begin
        if (track_block == 4'd9) begin
          track_block <= '0;
          track_parity <= ~track_parity;
          track_slot <= (track_slot == 4'd14) ? '0 : track_slot + 4'd1;
        end else begin
          track_block <= track_block + 4'd1;
        end
      end
    end
  end

  // the tracking code moves once a word, and is open in reset for the reset values
  logic track_clk;

  ceq_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (!rst_n || word_written),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ceq_scrambler u_track_code (
    .clk     (track_clk),
    .rst_n   (rst_n),
    .load    (word_written && first_of_frame),
    .load_x  (scr_x_init),
    .load_y  (18'h3ffff),
    .step    (word_written && !first_of_frame),
    .state_x (track_x),
    .state_y (track_y),
    .sign_i  (),
    .sign_q  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the code still holds chip c0 when word c0 + 1 arrives
  logic save_clk;

  ceq_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (word_written && wr_count[7:0] == 8'd2),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    saved_x[track_block[0]] <= track_x;
    saved_y[track_block[0]] <= track_y;
  end

  // clock gate
  assign block_lag = wr_count - {block_number, 8'h00};
  assign block_due = block_lag >= 16'd319;
  assign gate_enable = restart || dec_taken || block_due || decision_request || state != IDLE || loading;

  ceq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // engine sequence
  assign decision_take = state == IDLE && decision_request;
  assign decision_start = decision_take && profile_valid[~track_parity];
  assign pass_start = (state == IDLE && !decision_request && block_due)
                   || (state == DRAIN && drain_index == 4'd15 && pass != 3'd7);
  assign next_pass = (state == IDLE) ? 3'd0 : pass + 3'd1;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      drain_index <= '0;
      block_number <= '0;
      slot_block <= '0;
      slot_parity <= 1'b0;
      profile_valid <= '0;
    end else if (restart) begin
      state <= IDLE;
      pass <= '0;
      drain_index <= '0;
      block_number <= '0;
      slot_block <= '0;
      slot_parity <= 1'b0;
      profile_valid <= '0;
    end else begin
      if (pass_start) begin
        pass <= next_pass;
      end
      case (state)
        IDLE: begin
          if (decision_start) begin
            state <= PEAK;
          end else if (!decision_take && block_due) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (arrival == 9'd263) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_index <= drain_index + 4'd1;
          if (drain_index == 4'd15) begin
            state <= (pass == 3'd7) ? FINISH : PASS;
          end
        end
        FINISH: begin
          if (!energy_valid[2]) begin
            state <= IDLE;
            block_number <= block_number + 8'd1;
            if (slot_block == 4'd9) begin
              profile_valid[slot_parity] <= 1'b1;
              slot_block <= '0;
              slot_parity <= ~slot_parity;
            end else begin
              slot_block <= slot_block + 4'd1;
            end
          end
        end
        PEAK: begin
          if (read_pipe[1] && scan_h == 7'd127) begin
            state <= LEVEL;
          end
        end
        LEVEL: begin
          state <= SHAPE;
        end
        SHAPE: begin
          if (read_pipe[1] && scan_h == 7'd127) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // chip buffer reads, words c0 + 8g to c0 + 8g + 262
  assign last_request = read_offset == {3'b100, pass, 3'b110};
  assign sr_index = {block_number[1:0] + {1'b0, read_offset[8]}, read_offset[7:0]};

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_req <= 1'b0;
      granted <= '0;
      arrival <= '0;
    end else if (restart) begin
      sr_req <= 1'b0;
      granted <= '0;
      arrival <= '0;
    end else begin
      granted <= {granted[1:0], sr_req && sr_gnt};
      if (pass_start) begin
        sr_req <= 1'b1;
      end else if (sr_gnt && last_request) begin
        sr_req <= 1'b0;
      end
      if (pass_start) begin
        arrival <= '0;
      end else if (arrive) begin
        arrival <= arrival + 9'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (pass_start) begin
      read_offset <= {3'b000, next_pass, 3'b000};
    end else if (sr_req && sr_gnt) begin
      read_offset <= read_offset + 9'd1;
    end
  end

  // coherent sums
  assign arrive = granted[2];

  /* verilator lint_off PINCONNECTEMPTY */
  ceq_scrambler u_pass_code (
    .clk     (engine_clk),
    .rst_n   (rst_n),
    .load    (pass_start),
    .load_x  (saved_x[block_number[0]]),
    .load_y  (saved_y[block_number[0]]),
    .step    (arrive),
    .state_x (),
    .state_y (),
    .sign_i  (pilot_i),
    .sign_q  (pilot_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ceq_search_correlator u_correlator (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .clear       (pass_start),
    .shift       (arrive),
    .word        (cb_rd_data[32*arrival[1:0] +: 32]),
    .pilot_i     (pilot_i),
    .pilot_q     (pilot_q),
    .pilot_valid (!arrival[8]),
    .pilot_first (arrival == 9'd0),
    .select      (drain_index),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  // block energy and profile accumulation
  ceq_search_energy u_energy (
    .clk     (engine_clk),
    .load    (state == DRAIN),
    .value_i (sum_i[16:1]),
    .value_q (sum_q[16:1]),
    .energy  (energy)
  );

  assign accumulated = {1'b0, dp_rd_data} + {3'b000, energy};

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= '0;
      dp_wr_en <= 1'b0;
      dp_rd_en <= 1'b0;
      read_pipe <= '0;
    end else if (restart) begin
      energy_valid <= '0;
      dp_wr_en <= 1'b0;
      dp_rd_en <= 1'b0;
      read_pipe <= '0;
    end else begin
      energy_valid <= {energy_valid[1:0], state == DRAIN};
      dp_wr_en <= energy_valid[2];
      dp_rd_en <= (state == DRAIN && slot_block != 4'd0)
               || ((state == PEAK || state == SHAPE) && !scan_issue[7]);
      read_pipe <= {read_pipe[0], dp_rd_en};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == DRAIN) begin
      dp_rd_addr <= {slot_parity, pass, drain_index};
    end else begin
      dp_rd_addr <= {~track_parity, scan_issue[6:0]};
    end
    write_h[0] <= dp_rd_addr[6:0];
    write_h[1] <= write_h[0];
    dp_wr_addr <= {slot_parity, write_h[1]};
    if (slot_block == 4'd0) begin
      dp_wr_data <= {2'b00, energy};
    end else begin
      dp_wr_data <= accumulated[32] ? 32'hffff_ffff : accumulated[31:0];
    end
  end

  // profile scans
  assign above = dp_rd_data >= level;
  assign rising = dp_rd_data > previous_energy;
  assign in_window = 7'(scan_h - origin) < 7'd32;
  assign shape_step = (state == SHAPE && read_pipe[1]) || state == CLOSE;
  assign new_finger = shape_step && above_previous && rising_previous && in_window_previous
                   && (state == CLOSE || !rising) && !finger_count[2];
  assign peak_pair = peak[6:1];

  // the decision registers load in the decision states alone, so they get a gate of their
  // own on clk, open only while the engine's gate is
  logic decision_clk;

  ceq_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (gate_enable && (decision_start || state == PEAK || state == LEVEL || state == SHAPE || new_finger)),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (decision_start) begin
      decision_shift <= finger_shift;
      spread_threshold <= dec_mode ? spread_off : spread_on;
      geom_threshold <= dec_mode ? geom_off : geom_on;
      decision_forced <= forced_mode;
      decision_first <= !acquired;
      peak_energy <= '0;
      mean <= '0;
    end
    if (state == PEAK && read_pipe[1]) begin
      if (dp_rd_data > peak_energy) begin
        peak_energy <= dp_rd_data;
      end
      mean <= mean + {7'd0, dp_rd_data[31:7]};
    end
    if (state == LEVEL) begin
      level <= peak_energy >> decision_shift;
      previous_energy <= '0;
    end
    if (state == SHAPE && read_pipe[1]) begin
      previous_energy <= dp_rd_data;
      if (above && !found) begin
        first_h <= scan_h;
      end
    end
    if (new_finger) begin
      finger_h[finger_count[1:0]] <= scan_h - 7'd1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_issue <= '0;
      scan_h <= '0;
      peak <= '0;
      geometry <= '0;
      spread <= '0;
      found <= 1'b0;
      above_previous <= 1'b0;
      rising_previous <= 1'b0;
      in_window_previous <= 1'b0;
      finger_count <= '0;
      origin_pair <= '0;
      acquired <= 1'b0;
      dec_mode <= 1'b0;
      switching <= 1'b0;
      estimate_armed <= 1'b0;
    end else if (restart) begin
      scan_issue <= '0;
      scan_h <= '0;
      peak <= '0;
      geometry <= '0;
      spread <= '0;
      found <= 1'b0;
      above_previous <= 1'b0;
      rising_previous <= 1'b0;
      in_window_previous <= 1'b0;
      finger_count <= '0;
      origin_pair <= '0;
      acquired <= 1'b0;
      dec_mode <= 1'b0;
      switching <= 1'b0;
      estimate_armed <= 1'b0;
    end else begin
      if ((state == PEAK || state == SHAPE) && !scan_issue[7]) begin
        scan_issue <= scan_issue + 8'd1;
      end else if (state == LEVEL || state == CLOSE) begin
        scan_issue <= '0;
      end
      if ((state == PEAK || state == SHAPE) && read_pipe[1]) begin
        scan_h <= scan_h + 7'd1;
      end
      if (decision_start) begin
        peak <= '0;
      end else if (state == PEAK && read_pipe[1] && dp_rd_data > peak_energy) begin
        peak <= scan_h;
      end
      if (state == LEVEL) begin
        geometry <= msb32(peak_energy) - msb32(mean);
        spread <= '0;
        found <= 1'b0;
        above_previous <= 1'b0;
        rising_previous <= 1'b0;
        in_window_previous <= 1'b0;
        finger_count <= '0;
        if (!acquired) begin
          acquired <= 1'b1;
          if (peak_pair < 6'd2) begin
            origin_pair <= '0;
          end else if (peak_pair > 6'd50) begin
            origin_pair <= 6'd48;
          end else begin
            origin_pair <= peak_pair - 6'd2;
          end
        end
      end
      if (state == SHAPE && read_pipe[1]) begin
        above_previous <= above;
        rising_previous <= rising;
        in_window_previous <= in_window;
        if (above) begin
          found <= 1'b1;
          spread <= found ? scan_h - first_h : '0;
        end
      end
      if (new_finger) begin
        finger_count <= finger_count + 3'd1;
      end
      if (state == CLOSE) begin
        dec_mode <= new_mode;
        switching <= new_mode && !dec_mode;
        estimate_armed <= 1'b1;
      end else if (load_start) begin
        estimate_armed <= 1'b0;
      end
    end
  end

  // Status registers 2 and 3 read copies that take the decision's fields at CLOSE, whose
  // finger may still count there, so that a read gives the fields of one decision: peak,
  // geometry, spread and finger_count are working registers from decision_start to CLOSE.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_peak <= '0;
      status_geometry <= '0;
      status_spread <= '0;
      status_fingers <= '0;
    end else if (restart) begin
      status_peak <= '0;
      status_geometry <= '0;
      status_spread <= '0;
      status_fingers <= '0;
    end else if (state == CLOSE) begin
      status_peak <= peak;
      status_geometry <= geometry;
      status_spread <= spread;
      status_fingers <= new_finger ? finger_count + 3'd1 : finger_count;
    end
  end

  // mode decision against the mode of the current slot
  assign equalizer_wanted = spread >= spread_threshold && geometry >= geom_threshold;
  // the first automatic decision after acquisition always picks the rake
  assign new_mode = decision_forced[1] || (!decision_forced[0] && !decision_first && equalizer_wanted);

  // channel estimates of block 4, taken as conj(A)
  assign negated_i = -sum_i;
  assign negated_q = -sum_q;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      capture[f] = state == DRAIN && estimate_armed && slot_block == 4'd4
                && 3'(f) < finger_count && finger_h[f] == {pass, drain_index};
    end
  end

  logic finger_clk;

  ceq_clock_gate u_finger_gate (
    .clk         (clk),
    .enable      (gate_enable && (capture != 4'd0 || state == CLOSE)),
    .test_enable (scan_en),
    .gated_clk   (finger_clk)
  );

  always_ff @(posedge finger_clk) begin
    for (int f = 0; f < 4; f++) begin
      if (capture[f]) begin
        finger_i[f] <= sum_i;
        finger_q[f] <= negated_q;
      end
    end
    if (state == CLOSE) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude
                 | 16'(sum_i[16] ? negated_i : sum_i)
                 | 16'(sum_q[16] ? negated_q : sum_q);
    end
  end

  // tap pair k holds hypotheses o + 30 - 2k (TM0) and o + 31 - 2k (TM1)
  always_comb begin
    selected_i = '0;
    selected_q = '0;
    selected_odd = 1'b0;
    for (int f = 0; f < 4; f++) begin
      match[f] = 3'(f) < finger_count && finger_h[f][6:1] == load_h;
      selected_i = selected_i | ({17{match[f]}} & finger_i[f]);
      selected_q = selected_q | ({17{match[f]}} & finger_q[f]);
      selected_odd = selected_odd | (match[f] && finger_h[f][0]);
    end
  end

  // left by 15 - msb(m), then right by 3, puts the largest part between 2^12 and 2^13
  assign tap_i = 16'(({{2{selected_i[16]}}, selected_i} << scale_shift) >> 3);
  assign tap_q = 16'(({{2{selected_q[16]}}, selected_q} << scale_shift) >> 3);
  assign tap = {tap_i, tap_q};

  assign load_start = state == FINISH && !energy_valid[2] && slot_block == 4'd4 && estimate_armed;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_equalizer <= 1'b0;
      load_pair <= '0;
      tl_req <= 1'b0;
      dec_valid <= 1'b0;
    end else if (restart) begin
      loading <= 1'b0;
      load_equalizer <= 1'b0;
      load_pair <= '0;
      tl_req <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_equalizer <= 1'b0;
        load_pair <= 4'd15;
      end else if (tl_req) begin
        if (tl_gnt) begin
          tl_req <= 1'b0;
          if (load_pair != 4'd0) begin
            load_pair <= load_pair - 4'd1;
          end else if (switching && !load_equalizer) begin
            load_equalizer <= 1'b1;
            load_pair <= 4'd15;
          end else begin
            loading <= 1'b0;
            dec_valid <= 1'b1;
          end
        end
      end else if (loading) begin
        tl_req <= 1'b1;
      end
      if (dec_taken) begin
        dec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (load_start) begin
      scale_shift <= ~msb16(magnitude);
      load_h <= origin_pair;
    end else if (tl_req && tl_gnt) begin
      load_h <= (load_pair == 4'd0) ? origin_pair : load_h + 6'd1;
    end
    if (!tl_req) begin
      load_address <= {load_equalizer, load_equalizer ? ~eq_sel : ~rake_sel, load_pair};
      tl_data0 <= selected_odd ? '0 : tap;
      tl_data1 <= selected_odd ? tap : '0;
    end
  end

  assign tl_addr = {2'b00, load_address};
  assign origin = {origin_pair, 1'b0};

endmodule
