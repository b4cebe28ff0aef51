module ceq_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        acq_start,
  input  logic        restart,
  input  logic [6:0]  origin,
  input  logic        acquired,
  input  logic        converged,
  input  logic        mode,
  input  logic [6:0]  status_spread,
  input  logic [4:0]  status_geometry,
  input  logic [2:0]  status_fingers,
  input  logic [6:0]  status_peak,
  input  logic [15:0] slot_error,
  input  logic [14:0] active_code_enable,
  input  logic        status_taken,
  input  logic        test_enable,
  output logic        cmd_ready,
  output logic [17:0] scr_x_init,
  output logic [14:0] code_enable,
  output logic [59:0] code_ovsf,
  output logic [3:0]  finger_shift,
  output logic [3:0]  mu,
  output logic [3:0]  rake_shift,
  output logic [3:0]  eq_shift,
  output logic [6:0]  spread_on,
  output logic [6:0]  spread_off,
  output logic [4:0]  geom_on,
  output logic [4:0]  geom_off,
  output logic [15:0] conv_thr,
  output logic [15:0] restart_thr,
  output logic [1:0]  forced_mode,
  output logic        code_pending,
  output logic        status_valid,
  output logic [15:0] status_data
);

  localparam logic [3:0] TYPE_CODE = 4'd1;
  localparam logic [3:0] TYPE_SET = 4'd2;
  localparam logic [3:0] TYPE_THRESHOLDS = 4'd3;
  localparam logic [3:0] TYPE_FORCED = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  logic       accept;
  logic [3:0] word_type;
  logic [3:0] word_length;
  logic [7:0] argument;

  assign accept = cmd_valid && cmd_ready;
  assign word_type = cmd_data[15:12];
  assign word_length = cmd_data[11:8];
  assign argument = cmd_data[7:0];

  // packet framing
  logic       in_packet;
  logic [3:0] remaining;
  logic [3:0] packet_type;
  logic       packet_bad;
  logic [7:0] idle;
  logic       timeout;
  logic       header;
  logic       payload;
  logic       last_word;

  assign timeout = in_packet && idle == 8'd255;
  assign header = accept && (!in_packet || timeout);
  assign payload = accept && !header;
  assign last_word = remaining == 4'd1;

  // header and payload checks
  logic header_ok;
  logic payload_ok;

  always_comb begin
    case (word_type)
      TYPE_CODE: header_ok = word_length == 4'd1 && argument == 8'd0;
      TYPE_SET: header_ok = word_length == 4'd15 && argument == 8'd0;
      TYPE_THRESHOLDS: header_ok = word_length == 4'd5 && argument == 8'd0;
      TYPE_FORCED: header_ok = word_length == 4'd0 && argument[7:2] == 6'd0 && argument[1:0] != 2'd3;
      TYPE_STATUS: header_ok = word_length == 4'd0 && argument[7:4] == 4'd0;
      default: header_ok = 1'b0;
    endcase
  end

  // remaining 4 and 3 are the spread and geometry words of a thresholds packet
  always_comb begin
    case (packet_type)
      TYPE_CODE: payload_ok = cmd_data[15:13] == 3'd0;
      TYPE_SET: payload_ok = cmd_data[14:4] == 11'd0;
      TYPE_THRESHOLDS: begin
        case (remaining)
          4'd4: payload_ok = !cmd_data[15] && !cmd_data[7];
          4'd3: payload_ok = cmd_data[15:13] == 3'd0 && cmd_data[7:5] == 3'd0;
          default: payload_ok = 1'b1;
        endcase
      end
      default: payload_ok = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      remaining <= 4'd0;
      packet_type <= 4'd0;
      packet_bad <= 1'b0;
      idle <= 8'd0;
    end else begin
      idle <= accept ? 8'd0 : idle + 8'(in_packet);
      if (header) begin
        in_packet <= word_length != 4'd0;
        remaining <= word_length;
        packet_type <= word_type;
        packet_bad <= !header_ok;
      end else if (payload) begin
        in_packet <= !last_word;
        remaining <= remaining - 4'd1;
        packet_bad <= packet_bad || !payload_ok;
      end else if (timeout) begin
        in_packet <= 1'b0;
      end
    end
  end

  // dropped packets
  logic       header_drop;
  logic       payload_drop;
  logic [7:0] dropped;
  logic [8:0] dropped_sum;

  assign header_drop = header && word_length == 4'd0 && !header_ok;
  assign payload_drop = payload && last_word && (packet_bad || !payload_ok);
  assign dropped_sum = dropped + 9'(timeout) + 9'(header_drop || payload_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 8'd0;
    end else begin
      dropped <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
    end
  end

  // payload words are collected and applied one cycle after the last
  logic [12:0] code_word;
  logic [14:0] set_enable;
  logic [59:0] set_ovsf;
  logic [15:0] threshold_word [5];
  logic [3:0]  set_index;
  logic [2:0]  threshold_index;
  logic        apply_code;
  logic        apply_set;
  logic        apply_thresholds;
  logic        collect;
  logic        complete;

  assign set_index = ~remaining;
  assign threshold_index = 3'd5 - remaining[2:0];
  assign complete = payload && last_word && !packet_bad && payload_ok;

  assign collect = payload && !packet_bad;

  // packet words are clocked in only as they arrive
  logic collect_clk;

  ceq_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect),
    .test_enable (test_enable),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (packet_type == TYPE_CODE) begin
      code_word <= cmd_data[12:0];
    end
    for (int c = 0; c < 15; c++) begin
      if (packet_type == TYPE_SET && set_index == 4'(c)) begin
        set_enable[c] <= cmd_data[15];
        set_ovsf[4*c +: 4] <= cmd_data[3:0];
      end
    end
    if (packet_type == TYPE_THRESHOLDS) begin
      threshold_word[threshold_index] <= cmd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_code <= 1'b0;
      apply_set <= 1'b0;
      apply_thresholds <= 1'b0;
    end else begin
      apply_code <= complete && packet_type == TYPE_CODE;
      apply_set <= complete && packet_type == TYPE_SET;
      apply_thresholds <= complete && packet_type == TYPE_THRESHOLDS;
    end
  end

  // configuration
  logic forced_write;
  logic config_clk;

  assign forced_write = header && word_type == TYPE_FORCED && header_ok;

  // the gate stays open in reset, so that simulation sees the reset on a clock edge
  // where the reset input holds no edge of its own
  ceq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!rst_n || apply_set || apply_thresholds || forced_write),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= 15'h7fff;
      code_ovsf <= 60'hfedcba987654321;
      finger_shift <= 4'd3;
      mu <= 4'd8;
      rake_shift <= 4'd4;
      eq_shift <= 4'd3;
      spread_on <= 7'd8;
      spread_off <= 7'd4;
      geom_on <= 5'd4;
      geom_off <= 5'd2;
      conv_thr <= 16'd620;
      restart_thr <= 16'd1024;
      forced_mode <= 2'd0;
    end else begin
      if (apply_set) begin
        code_enable <= set_enable;
        code_ovsf <= set_ovsf;
      end
      if (apply_thresholds) begin
        {finger_shift, mu, rake_shift, eq_shift} <= threshold_word[0];
        spread_on <= threshold_word[1][14:8];
        spread_off <= threshold_word[1][6:0];
        geom_on <= threshold_word[2][12:8];
        geom_off <= threshold_word[2][4:0];
        conv_thr <= threshold_word[3];
        restart_thr <= threshold_word[4];
      end
      if (forced_write) begin
        forced_mode <= argument[1:0];
      end
    end
  end

  // scrambling code preparation
  logic        preparing;
  logic [12:0] step_count;
  logic [12:0] prepared_number;
  logic [17:0] prepared_x;
  logic [12:0] active_number;

  // open in reset, as the configuration gate
  logic code_clk;

  ceq_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (!rst_n || apply_code || preparing || acq_start),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (apply_code) begin
      prepared_number <= code_word;
      prepared_x <= 18'h00001;
    end else if (preparing) begin
      prepared_x <= {prepared_x[7] ^ prepared_x[0], prepared_x[17:1]};
    end
  end

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      step_count <= 13'd0;
      code_pending <= 1'b0;
      scr_x_init <= 18'h00001;
      active_number <= 13'd0;
    end else begin
      if (apply_code) begin
        preparing <= code_word != 13'd0;
        step_count <= code_word;
        code_pending <= code_word == 13'd0;
      end else if (preparing) begin
        preparing <= step_count != 13'd1;
        step_count <= step_count - 13'd1;
        code_pending <= step_count == 13'd1;
      end else begin
        // the gate opens past reset only for a code applied, one being prepared or an acquisition start
        code_pending <= 1'b0;
      end
      if (acq_start && code_pending) begin
        scr_x_init <= prepared_x;
        active_number <= prepared_number;
      end
    end
  end

  // restarts since reset
  logic [7:0] restarts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarts <= 8'd0;
    end else if (restart && restarts != 8'hff) begin
      restarts <= restarts + 8'd1;
    end
  end

  // status reply
  logic       status_request;
  logic       request_pending;
  logic [3:0] request_index;
  logic [15:0] register_value;

  assign status_request = header && cmd_data[15:4] == {TYPE_STATUS, 8'h00};

  always_comb begin
    case (request_index)
      4'd0: register_value = {3'd0, active_number};
      4'd1: register_value = {1'b0, origin, 5'd0, acquired, converged, mode};
      4'd2: register_value = {1'b0, status_spread, 3'd0, status_geometry};
      4'd3: register_value = {5'd0, status_fingers, 1'b0, status_peak};
      4'd4: register_value = slot_error;
      4'd5: register_value = {dropped, restarts};
      4'd6: register_value = {1'b0, active_code_enable};
      4'd7: register_value = {finger_shift, mu, 6'd0, forced_mode};
      default: register_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_index <= 4'd0;
      status_valid <= 1'b0;
      status_data <= 16'd0;
    end else begin
      request_pending <= status_request;
      if (status_request) begin
        request_index <= cmd_data[3:0];
      end
      if (request_pending) begin
        status_valid <= 1'b1;
        status_data <= register_value;
      end else if (status_taken) begin
        status_valid <= 1'b0;
      end
    end
  end

  // command handshake
  // cmd_ready leaves reset with the parser's own registers, so a word can never be
  // taken while the parser is still held; the first word is taken at the fourth
  // clk_core edge after the pin rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !(status_request || request_pending || (status_valid && !status_taken));
    end
  end

endmodule
