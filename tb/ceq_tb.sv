`timescale 1ns/1ps

module ceq_tb;

  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int COMMAND_DEPTH = 1 << 14;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int EDGE_DEPTH = STIMULUS_DEPTH + 8192;
  localparam int SEGMENT_LIMIT = 16;
  localparam int RESET_RELEASE_EDGE = 4;
  localparam int FIRST_LINE_EDGE = 8;
  // an output seen more than one slot after a segment's marker belongs to that segment
  localparam int SWITCH_CYCLES = 51200;
  localparam int FIRST_SYMBOL_SPAN = 10301;
  localparam int SYMBOLS_PER_SLOT = 160;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_CYCLES = 1000;
  localparam int RESET_HOLD_EDGES = 4;
  localparam int RELEASE_PHASES = 7;
  // cmd_ready rises at the third clk_core edge after rst_core_n. The bench samples values from
  // before each edge and first sees it high at the fourth, where the first word is taken.
  localparam int FIRST_WORD_EDGE = 4;
  // A request for register 7 is offered while clk_core is in reset, so that the first accepting
  // edge is always checked. The reply must carry the reset values, whatever came before.
  localparam logic [15:0] RESET_REQUEST = 16'h5007;
  localparam logic [15:0] RESET_REPLY = 16'h3800;

  logic        clk_core;
  logic        clk_smp;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        smp_valid;
  logic        smp_frame;
  logic [15:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic [3:0]  sym_code;
  logic        sym_valid;
  logic        sym_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ceq dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_code   (sym_code),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  string case_folder;
  real   period_ns;
  real   smp_period_ns;
  real   smp_ppm;
  real   smp_phase_ns;
  bit    sym_gaps;
  int unsigned gap_seed;
  bit    want_cycles_per_chip;
  bit    want_latency;
  bit    want_mode_delta;
  bit    want_stopped_update;
  bit    want_every_phase;
  bit    print_symbols;

  // case files
  logic [23:0] stimulus [STIMULUS_DEPTH];
  logic [47:0] commands [COMMAND_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];
  logic [63:0] symbols [EXPECTED_DEPTH];
  logic [63:0] replies [EXPECTED_DEPTH];
  int line_count;
  int command_count;
  int symbol_count;
  int reply_count;
  int segment_count;
  bit any_hold_low;
  int markers [$];
  int segment_marker [SEGMENT_LIMIT];
  int symbol_start [SEGMENT_LIMIT + 1];

  // clocks
  int core_edges;
  int smp_edges;
  int smp_edge_core [EDGE_DEPTH];

  // stimulus state
  bit bench_running;
  bit stimulus_done;
  int current_line;
  bit hold_ready_low;
  bit reset_request_due;
  int core_resets;
  int last_core_reset_line;

  // port checks
  bit finished;
  int since_release;
  bit holding;
  logic [19:0] held_word;
  bit ready_low_open;
  int ready_low_intervals;
  int releases;
  int words_since_release;
  int reset_replies;

  // command driver
  bit offering;
  bit offering_reset_request;
  logic [15:0] offered_word;
  int command_next;
  int reset_replies_due;
  int unsigned gap_state;
  int gap_left;

  // symbol stream
  int symbol_segment;
  int symbol_next;
  int symbols_matched;
  int symbols_cut;
  int last_symbol_line;
  logic [3:0] last_symbol_code;
  bit reply_since_symbol;
  int latency_worst;
  int code_count [15];
  int code_latency [15];
  int slot_boundaries;
  int mode_delta_worst;
  int code0_count;
  int code0_first;
  int code0_last;
  int best_code0_count;
  int best_code0_first;
  int best_code0_last;

  // reply stream
  int reply_next;
  int replies_matched;
  int replies_skipped;
  int replies_seen;
  int stopped_replies;
  int running_replies;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endtask

  function automatic string word_text(input logic [3:0] code, input logic [7:0] i, input logic [7:0] q);
    return $sformatf("code %0d i %02h q %02h", code, i, q);
  endfunction

  // settings per run
  task automatic choose_settings();
    period_ns = 13.02;
    smp_ppm = 0.0;
    sym_gaps = 0;
    gap_seed = 32'h2545f491;
    want_cycles_per_chip = 0;
    want_latency = 0;
    want_mode_delta = 0;
    want_stopped_update = 0;
    want_every_phase = 0;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    case_folder = test_name;
    smp_phase_ns = 0.3 * period_ns;

    case (test_name)
      "workload": begin
        want_cycles_per_chip = 1;
        want_latency = 1;
        want_stopped_update = 1;
      end
      "switch": begin
        want_latency = 1;
        want_mode_delta = 1;
      end
      "forced": sym_gaps = 1;
      "eq_fast": begin
        case_folder = "eq";
        smp_ppm = 200.0;
      end
      "eq_slow": begin
        case_folder = "eq";
        smp_ppm = -200.0;
      end
      "eq_phase": begin
        case_folder = "eq";
        smp_phase_ns = smp_phase_ns + 2.5 * period_ns;
      end
      "resets": want_every_phase = 1;
      "backpressure", "commands": ;
      "gaps", "fullscale": sym_gaps = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        return;
      end
    endcase

    void'($value$plusargs("ppm=%f", smp_ppm));
    void'($value$plusargs("phase_ns=%f", smp_phase_ns));
    void'($value$plusargs("sym_gaps=%d", sym_gaps));
    void'($value$plusargs("seed=%d", gap_seed));
    smp_period_ns = 10.0 * period_ns / (1.0 + smp_ppm * 1.0e-6);
  endtask

  // case files
  task automatic load_cases();
    string path;
    int segment;

    for (int n = 0; n < STIMULUS_DEPTH; n++) stimulus[n] = '0;
    for (int n = 0; n < COMMAND_DEPTH; n++) commands[n] = '0;
    for (int n = 0; n < EXPECTED_DEPTH; n++) expected[n] = '0;

    path = $sformatf("tests/cases/%s/stimulus.hex", case_folder);
    $readmemh(path, stimulus);
    line_count = -1;
    for (int n = 0; n < STIMULUS_DEPTH && line_count < 0; n++)
      if (stimulus[n] == '1) line_count = n;
    if (line_count <= 0) begin
      fail($sformatf("%s is missing, empty or has no end line", path));
      return;
    end

    path = $sformatf("tests/cases/%s/commands.hex", case_folder);
    $readmemh(path, commands);
    command_count = -1;
    for (int n = 0; n < COMMAND_DEPTH && command_count < 0; n++)
      if (commands[n] == '1) command_count = n;
    if (command_count < 0) begin
      fail($sformatf("%s is missing or has no end line", path));
      return;
    end

    path = $sformatf("tests/cases/%s/expected.hex", case_folder);
    $readmemh(path, expected);
    symbol_count = 0;
    reply_count = 0;
    segment_count = 0;
    for (int n = 0; n < EXPECTED_DEPTH; n++) begin
      if (expected[n] == '1) break;
      if (n == EXPECTED_DEPTH - 1) begin
        fail($sformatf("%s is missing or has no end line", path));
        return;
      end
      segment = int'(expected[n][31:28]);
      if (segment + 1 > segment_count) segment_count = segment + 1;
      case (expected[n][27:24])
        4'd0: begin
          if (symbol_count > 0 && segment < int'(symbols[symbol_count - 1][31:28])) begin
            fail($sformatf("%s word %0d: segment numbers of the symbols go back", path, n));
            return;
          end
          symbols[symbol_count] = expected[n];
          symbol_count++;
        end
        4'd1: begin
          replies[reply_count] = expected[n];
          reply_count++;
        end
        default: begin
          fail($sformatf("%s word %0d has kind %0d", path, n, expected[n][27:24]));
          return;
        end
      endcase
    end
    if (symbol_count + reply_count == 0) begin
      fail($sformatf("%s lists no output", path));
      return;
    end

    // stimulus flags and usable frame markers
    begin
      int drop_until = -1;
      any_hold_low = 0;
      markers.delete();
      for (int line = 0; line < line_count; line++) begin
        logic [23:0] word = stimulus[line];
        if (word[18]) any_hold_low = 1;
        if (word[19] && line + 2 > drop_until) drop_until = line + 2;
        if ((word[20] || word[21]) && line + 1 > drop_until) drop_until = line + 1;
        if (!word[19] && !word[20] && !word[21] && line > drop_until && word[17] && word[16])
          markers.push_back(line);
      end
    end

    // first symbol of each segment
    begin
      int index = 0;
      for (int k = 0; k <= SEGMENT_LIMIT; k++) begin
        while (index < symbol_count && int'(symbols[index][31:28]) < k) index++;
        symbol_start[k] = index;
      end
    end

    // a segment's symbols start at least 10301 lines after its marker
    for (int k = 0; k < SEGMENT_LIMIT; k++) segment_marker[k] = -1;
    for (int k = 1; k < segment_count; k++) begin
      int first_line;
      int previous = -1;
      if (symbol_start[k] == symbol_start[k + 1]) continue;
      for (int j = k - 1; j >= 1 && previous < 0; j--) previous = segment_marker[j];
      first_line = int'(symbols[symbol_start[k]][63:32]);
      foreach (markers[n])
        if (markers[n] <= first_line - FIRST_SYMBOL_SPAN) segment_marker[k] = markers[n];
      if (segment_marker[k] < 0 || segment_marker[k] <= previous) begin
        fail($sformatf("segment %0d: no frame marker between line %0d and line %0d", k, previous,
                       first_line - FIRST_SYMBOL_SPAN));
        return;
      end
    end

    $display("test %s: %0d stimulus lines, %0d command words, %0d symbols, %0d replies, %0d segments",
             test_name, line_count, command_count, symbol_count, reply_count, segment_count);
    for (int k = 1; k < segment_count; k++)
      if (segment_marker[k] >= 0) $display("segment %0d starts at the marker on line %0d", k, segment_marker[k]);
  endtask

  // clocks from absolute edge times, so that rounding never accumulates
  task automatic run_clocks();
    longint core_toggles = 0;
    longint smp_toggles = 0;
    real core_half = period_ns / 2.0;
    real smp_half = smp_period_ns / 2.0;
    real smp_start = core_half + smp_phase_ns;
    forever begin
      real core_time = core_half * real'(core_toggles + 1);
      real smp_time = smp_start + smp_half * real'(smp_toggles);
      real next_time = (core_time < smp_time) ? core_time : smp_time;
      if (next_time > $realtime) #(next_time - $realtime);
      if (core_time <= next_time + 1.0e-4) begin
        if (!clk_core) core_edges++;
        clk_core = !clk_core;
        core_toggles++;
      end
      if (smp_time <= next_time + 1.0e-4) begin
        if (!clk_smp) begin
          smp_edges++;
          if (smp_edges < EDGE_DEPTH) smp_edge_core[smp_edges] = core_edges;
        end
        clk_smp = !clk_smp;
        smp_toggles++;
      end
    end
  endtask

  task automatic wait_smp_edge(input int count);
    while (smp_edges < count) @(posedge clk_smp);
  endtask

  // Core resets are released this long after a clk_core rising edge, in turn. The last two
  // fall 1 ps after one edge and 1 ps before the next.
  function automatic real release_delay(input int index);
    case (index % RELEASE_PHASES)
      0: return 0.10 * period_ns;
      1: return 0.25 * period_ns;
      2: return 0.50 * period_ns;
      3: return 0.75 * period_ns;
      4: return 0.90 * period_ns;
      5: return 0.001;
      default: return period_ns - 0.001;
    endcase
  endfunction

  // one stimulus line per clk_smp cycle
  task automatic drive_stimulus();
    #1;
    rst_core_n = 0;
    rst_smp_n = 0;
    wait_smp_edge(RESET_RELEASE_EDGE);
    #1;
    rst_core_n = 1;
    rst_smp_n = 1;
    wait_smp_edge(FIRST_LINE_EDGE);

    for (int line = 0; line < line_count; line++) begin
      logic [23:0] word = stimulus[line];
      #1;
      current_line = line;
      smp_q = word[7:0];
      smp_i = word[15:8];
      smp_frame = word[16];
      smp_valid = word[17];
      hold_ready_low = word[18];
      rst_smp_n = !word[19];
      if (word[20]) begin
        fork
          begin
            #19;
            rst_smp_n = 0;
            #40;
            rst_smp_n = 1;
          end
        join_none
      end
      if (word[21]) begin
        rst_core_n = 0;
        reset_request_due = 1;
        core_resets++;
        last_core_reset_line = line;
        fork
          begin
            int index = core_resets - 1;
            real delay = release_delay(index);
            repeat (RESET_HOLD_EDGES) @(posedge clk_core);
            #(delay);
            rst_core_n = 1;
            $display("core reset %0d released %0.3f ns after a clk_core rising edge", index + 1, delay);
          end
        join_none
      end
      @(posedge clk_smp);
    end

    #1;
    current_line = line_count;
    smp_valid = 0;
    smp_frame = 0;
    smp_i = 0;
    smp_q = 0;
    hold_ready_low = 0;
    rst_smp_n = 1;
    stimulus_done = 1;
  endtask

  task automatic watchdog();
    real limit = real'(FIRST_LINE_EDGE + line_count + 4) * smp_period_ns
               + real'(DRAIN_LIMIT + QUIET_CYCLES + 10000) * period_ns;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: no verdict after %0.0f ns (line %0d of %0d, command word %0d of %0d)",
                   limit, current_line, line_count, command_next, command_count));
  endtask

  // segment switch, by time since the segment's marker was sampled
  function automatic bit switch_due(input int segment);
    int edge_index;
    if (segment_marker[segment] < 0) return 0;
    edge_index = FIRST_LINE_EDGE + segment_marker[segment] + 1;
    if (edge_index > smp_edges) return 0;
    return core_edges > smp_edge_core[edge_index] + SWITCH_CYCLES;
  endfunction

  task automatic keep_code0_figure();
    if (code0_count > best_code0_count) begin
      best_code0_count = code0_count;
      best_code0_first = code0_first;
      best_code0_last = code0_last;
    end
  endtask

  task automatic take_symbol(input logic [3:0] code, input logic [7:0] i, input logic [7:0] q);
    logic [63:0] entry;
    int line;
    int edge_index;
    int latency;

    // a restart may have cut the current segment short
    for (int k = segment_count - 1; k > symbol_segment; k--) begin
      if (switch_due(k)) begin
        int cut = symbol_start[symbol_segment + 1] - symbol_next;
        if (cut > 0)
          $display("segment %0d: %0d of %0d symbols before the restart", symbol_segment,
                   symbol_next - symbol_start[symbol_segment],
                   symbol_start[symbol_segment + 1] - symbol_start[symbol_segment]);
        symbols_cut += cut;
        keep_code0_figure();
        symbol_segment = k;
        symbol_next = symbol_start[k];
        code0_count = 0;
        for (int c = 0; c < 15; c++) code_count[c] = 0;
        break;
      end
    end

    if (symbol_next >= symbol_start[symbol_segment + 1]) begin
      fail($sformatf("symbol %0d: expected none in segment %0d, got %s at cycle %0d",
                     symbol_next, symbol_segment, word_text(code, i, q), core_edges));
      return;
    end

    entry = symbols[symbol_next];
    line = int'(entry[63:32]);
    if (code != entry[23:20] || i != entry[15:8] || q != entry[7:0]) begin
      fail($sformatf("symbol %0d (segment %0d, line %0d): expected %s, got %s at cycle %0d",
                     symbol_next, symbol_segment, line, word_text(entry[23:20], entry[15:8], entry[7:0]),
                     word_text(code, i, q), core_edges));
      return;
    end

    if (reply_since_symbol && line == last_symbol_line && code > last_symbol_code) begin
      fail($sformatf("symbol %0d: a status reply split the burst of line %0d", symbol_next, line));
      return;
    end
    reply_since_symbol = 0;
    last_symbol_line = line;
    last_symbol_code = code;

    edge_index = FIRST_LINE_EDGE + line + 1;
    if (edge_index > smp_edges) begin
      fail($sformatf("symbol %0d left at cycle %0d, before line %0d was sampled", symbol_next, core_edges, line));
      return;
    end
    latency = core_edges - smp_edge_core[edge_index];
    if (latency > latency_worst) latency_worst = latency;

    if (code < 15) begin
      if (code_count[code] > 0 && code_count[code] % SYMBOLS_PER_SLOT == 0) begin
        int delta = latency - code_latency[code];
        if (delta < 0) delta = -delta;
        if (delta > mode_delta_worst) mode_delta_worst = delta;
        slot_boundaries++;
      end
      code_count[code]++;
      code_latency[code] = latency;
    end

    if (code == 0) begin
      if (code0_count == 0) code0_first = core_edges;
      code0_last = core_edges;
      code0_count++;
    end

    symbol_next++;
    symbols_matched++;
  endtask

  task automatic take_reply(input logic [7:0] high, input logic [7:0] low);
    logic [15:0] value = {high, low};
    replies_seen++;
    reply_since_symbol = 1;

    if (reset_replies_due > 0) begin
      if (value != RESET_REPLY) begin
        fail($sformatf("reply to the request after the core reset: expected %04h, got %04h at cycle %0d",
                       RESET_REPLY, value, core_edges));
        return;
      end
      if (words_since_release != 1) begin
        fail($sformatf("%0d command words taken between the core reset release and the reply at cycle %0d",
                       words_since_release, core_edges));
        return;
      end
      reset_replies_due--;
      reset_replies++;
      return;
    end

    // only a core reset may have dropped replies whose requests were sent before it
    while (reply_next < reply_count) begin
      logic [63:0] entry = replies[reply_next];
      if (value == entry[15:0] && entry[23:20] == 4'd15) begin
        // register 1 in an equalizer slot, by its converged bit
        if (entry[19:16] == 4'd1 && value[0]) begin
          if (value[1]) stopped_replies++;
          else running_replies++;
        end
        reply_next++;
        replies_matched++;
        return;
      end
      if (core_resets > 0 && int'(entry[63:32]) < last_core_reset_line) begin
        reply_next++;
        replies_skipped++;
        continue;
      end
      fail($sformatf("reply %0d (request line %0d): expected %04h, got %04h at cycle %0d",
                     reply_next, int'(entry[63:32]), entry[15:0], value, core_edges));
      return;
    end
    fail($sformatf("reply %0d: expected none, got %04h at cycle %0d", reply_next, value, core_edges));
  endtask

  function automatic bit symbols_complete();
    if (symbol_next >= symbol_count) return 1;
    return int'(symbols[symbol_count - 1][31:28]) < segment_count - 1;
  endfunction

  function automatic bit replies_complete();
    for (int n = reply_next; n < reply_count; n++)
      if (core_resets == 0 || int'(replies[n][63:32]) >= last_core_reset_line) return 0;
    return 1;
  endfunction

  function automatic bit run_complete();
    return !offering && command_next >= command_count && reset_replies_due == 0
        && symbols_complete() && replies_complete();
  endfunction

  task automatic finish_run();
    bit latency_allowed;

    if (offering || command_next < command_count) begin
      fail($sformatf("command word %0d (line %0d, %04h) was never taken", command_next,
                     int'(commands[command_next][47:16]), commands[command_next][15:0]));
      return;
    end
    if (reset_replies_due > 0) begin
      fail("no reply to the status request after the core reset");
      return;
    end
    if (reset_replies != releases) begin
      fail($sformatf("%0d core reset releases, but %0d replies to the request offered in reset", releases,
                     reset_replies));
      return;
    end
    if (!symbols_complete()) begin
      int first = (symbol_segment < segment_count - 1) ? symbol_start[segment_count - 1] : symbol_next;
      logic [63:0] entry = symbols[first];
      fail($sformatf("symbol %0d (segment %0d, line %0d): expected %s, got none", first, int'(entry[31:28]),
                     int'(entry[63:32]), word_text(entry[23:20], entry[15:8], entry[7:0])));
      return;
    end
    if (!replies_complete()) begin
      fail($sformatf("reply %0d (request line %0d): expected %04h, got none", reply_next,
                     int'(replies[reply_next][63:32]), replies[reply_next][15:0]));
      return;
    end
    if (ready_low_intervals > replies_seen) begin
      fail($sformatf("cmd_ready fell %0d times, with only %0d status replies", ready_low_intervals, replies_seen));
      return;
    end
    if (cmd_ready !== 1'b1 || sym_valid !== 1'b0) begin
      fail($sformatf("at the end cmd_ready is %b and sym_valid is %b", cmd_ready, sym_valid));
      return;
    end

    symbols_cut += symbol_start[symbol_segment + 1] - symbol_next;
    keep_code0_figure();
    $display("symbols: %0d matched, %0d cut by restarts", symbols_matched, symbols_cut);
    $display("replies: %0d matched, %0d lost in core resets, %0d to requests offered in reset", replies_matched,
             replies_skipped, reset_replies);
    $display("core reset releases: %0d, each with one word taken at clk_core edge %0d", releases, FIRST_WORD_EDGE);
    if (want_every_phase && core_resets < RELEASE_PHASES) begin
      fail($sformatf("%0d core resets, too few to release at each of the %0d phases", core_resets, RELEASE_PHASES));
      return;
    end
    $display("status register 1 in equalizer slots: update running in %0d replies, stopped in %0d",
             running_replies, stopped_replies);
    if (want_stopped_update && (running_replies == 0 || stopped_replies == 0)) begin
      fail("status register 1 must show the equalizer update both running and stopped");
      return;
    end

    // figures
    latency_allowed = !sym_gaps && !any_hold_low;
    if (want_cycles_per_chip) begin
      if (best_code0_count < 2) begin
        fail("cycles_per_chip needs two transfers of code 0 in one segment");
        return;
      end
      $display("FIGURE cycles_per_chip %0.2f",
               real'(best_code0_last - best_code0_first) / (16.0 * real'(best_code0_count - 1)));
    end
    if (want_latency && (!latency_allowed || symbols_matched == 0)) begin
      fail("latency_cycles needs symbols and sym_ready held high");
      return;
    end
    if (latency_allowed && symbols_matched > 0) $display("FIGURE latency_cycles %0d", latency_worst);
    if (want_mode_delta) begin
      if (!latency_allowed || smp_ppm != 0.0) begin
        fail("mode_latency_delta_cycles needs nominal clocks and sym_ready held high");
        return;
      end
      if (slot_boundaries == 0) begin
        fail("mode_latency_delta_cycles needs a slot boundary, and none was seen");
        return;
      end
      $display("FIGURE mode_latency_delta_cycles %0d", mode_delta_worst);
    end

    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // the parser's own registers leave reset two clk_core edges after rst_core_n rises
  logic [1:0] parser_release;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) parser_release <= 2'b00;
    else parser_release <= {parser_release[0], 1'b1};
  end

  // everything on the clk_core side, from values sampled at the edge
  logic        next_cmd_valid;
  logic [15:0] next_cmd_data;
  logic        next_sym_ready;
  int drain_cycles;
  int quiet_cycles;

  always @(posedge clk_core) begin
    if (bench_running && !finished) begin
      // from a random start the power-on reset reaches some registers only at the first edge
      if (core_edges > 1 && ($isunknown({cmd_ready, sym_valid}) || (sym_valid && $isunknown({sym_code, sym_i, sym_q}))))
        fail($sformatf("unknown value on cmd_ready, sym_valid or the symbol at cycle %0d", core_edges));

      // words taken while the parser is in reset
      if (cmd_valid && cmd_ready && parser_release[1] !== 1'b1)
        fail($sformatf("command word %04h taken at cycle %0d while the parser is in reset", cmd_data, core_edges));

      // reset and synchronizer cycles
      if (!rst_core_n) begin
        if (core_edges > 1 && (cmd_ready !== 1'b0 || sym_valid !== 1'b0))
          fail($sformatf("cmd_ready %b sym_valid %b while rst_core_n is low, cycle %0d",
                         cmd_ready, sym_valid, core_edges));
        since_release = 0;
        words_since_release = 0;
        holding = 0;
        if (ready_low_open) ready_low_intervals--;
        ready_low_open = 0;
      end else begin
        if (since_release < 1000) since_release++;
        if (since_release < FIRST_WORD_EDGE && (cmd_ready !== 1'b0 || sym_valid !== 1'b0))
          fail($sformatf("cmd_ready %b sym_valid %b at edge %0d after rst_core_n rose", cmd_ready, sym_valid,
                         since_release));
        if (since_release == FIRST_WORD_EDGE) begin
          if (cmd_ready !== 1'b1)
            fail($sformatf("cmd_ready is low at edge %0d after rst_core_n rose", FIRST_WORD_EDGE));
          if (!cmd_valid)
            fail("no command word was offered after the core reset");
          releases++;
        end

        // cmd_ready falls only while a reply waits
        if (since_release >= FIRST_WORD_EDGE) begin
          if (!cmd_ready && !ready_low_open) begin
            ready_low_open = 1;
            ready_low_intervals++;
          end else if (cmd_ready) begin
            ready_low_open = 0;
          end
        end
      end

      // output stream
      if (holding && rst_core_n) begin
        if (!sym_valid)
          fail($sformatf("sym_valid fell before the transfer of %s at cycle %0d",
                         word_text(held_word[19:16], held_word[15:8], held_word[7:0]), core_edges));
        else if ({sym_code, sym_i, sym_q} != held_word)
          fail($sformatf("word changed from %s to %s while waiting for sym_ready at cycle %0d",
                         word_text(held_word[19:16], held_word[15:8], held_word[7:0]),
                         word_text(sym_code, sym_i, sym_q), core_edges));
      end
      if (sym_valid && sym_ready && rst_core_n) begin
        if (sym_code == 4'd15) take_reply(sym_i, sym_q);
        else begin
          if (print_symbols) $display("SYMBOL %h %h %h", sym_i, sym_q, sym_code);
          take_symbol(sym_code, sym_i, sym_q);
        end
      end
      holding = sym_valid && !sym_ready && rst_core_n;
      held_word = {sym_code, sym_i, sym_q};

      // command words
      if (cmd_valid && cmd_ready) begin
        if (offering_reset_request) reset_replies_due++;
        else command_next++;
        words_since_release++;
        offering = 0;
        offering_reset_request = 0;
      end
      if (!offering && command_next < command_count && int'(commands[command_next][47:16]) <= current_line) begin
        offering = 1;
        offered_word = commands[command_next][15:0];
      end
      if (reset_request_due && !rst_core_n) begin
        if (!offering) begin
          offering = 1;
          offering_reset_request = 1;
          offered_word = RESET_REQUEST;
        end
        reset_request_due = 0;
      end
      next_cmd_valid = offering;
      next_cmd_data = offering ? offered_word : 16'h0000;

      // sym_ready, with short gaps from a fixed seed
      next_sym_ready = !hold_ready_low;
      if (sym_gaps && !stimulus_done) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          gap_state ^= gap_state << 13;
          gap_state ^= gap_state >> 17;
          gap_state ^= gap_state << 5;
          if (gap_state[6:0] == 7'd0) gap_left = 1 + int'(gap_state[13:8]);
        end
        if (gap_left > 0) next_sym_ready = 0;
      end

      // end of run
      if (stimulus_done) begin
        drain_cycles++;
        if (run_complete()) quiet_cycles++;
        else quiet_cycles = 0;
        if (quiet_cycles >= QUIET_CYCLES || drain_cycles >= DRAIN_LIMIT) finish_run();
      end

      cmd_valid <= next_cmd_valid;
      cmd_data <= next_cmd_data;
      sym_ready <= next_sym_ready;
    end
  end

  initial begin
    clk_core = 0;
    clk_smp = 0;
    rst_core_n = 1;
    rst_smp_n = 1;
    smp_i = 0;
    smp_q = 0;
    smp_valid = 0;
    smp_frame = 0;
    cmd_data = 0;
    cmd_valid = 0;
    sym_ready = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    finished = 0;
    bench_running = 0;
    stimulus_done = 0;
    current_line = -1;
    hold_ready_low = 0;
    reset_request_due = 1;
    core_resets = 0;
    last_core_reset_line = -1;
    core_edges = 0;
    smp_edges = 0;
    since_release = 0;
    holding = 0;
    held_word = '0;
    ready_low_open = 0;
    ready_low_intervals = 0;
    releases = 0;
    words_since_release = 0;
    reset_replies = 0;
    offering = 0;
    offering_reset_request = 0;
    offered_word = '0;
    command_next = 0;
    reset_replies_due = 0;
    gap_left = 0;
    symbol_segment = 0;
    symbol_next = 0;
    symbols_matched = 0;
    symbols_cut = 0;
    last_symbol_line = -1;
    last_symbol_code = '0;
    reply_since_symbol = 0;
    latency_worst = 0;
    for (int c = 0; c < 15; c++) begin
      code_count[c] = 0;
      code_latency[c] = 0;
    end
    slot_boundaries = 0;
    mode_delta_worst = 0;
    code0_count = 0;
    code0_first = 0;
    code0_last = 0;
    best_code0_count = 0;
    best_code0_first = 0;
    best_code0_last = 0;
    reply_next = 0;
    replies_matched = 0;
    replies_skipped = 0;
    replies_seen = 0;
    stopped_replies = 0;
    running_replies = 0;
    drain_cycles = 0;
    quiet_cycles = 0;

    choose_settings();

    // symbols as received, for comparing runs
    print_symbols = $test$plusargs("print_symbols");

    if (!finished) load_cases();
    if (!finished) begin
      gap_state = (gap_seed == 0) ? 32'h1 : gap_seed;
      bench_running = 1;
      fork
        run_clocks();
        drive_stimulus();
        watchdog();
      join_none
    end
  end

endmodule
