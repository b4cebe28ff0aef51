`timescale 1ns/1ps

module ceq_burst_restart_tb;

  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int SLOT_CHIPS = 2560;
  localparam int FIRST_FILTER_CHIP = 2 * SLOT_CHIPS;
  localparam int CODES = 15;
  localparam int BURST_LIMIT = 64;
  // the fifth symbol of slot 2, so that a few whole bursts come before it
  localparam int TARGET_BURST = 4;
  // slot 1 chip 2000, after the first decision has fixed the origin
  localparam int BASELINE_SAMPLE = 2 * (SLOT_CHIPS + 2000);
  localparam int CORE_RESET_EDGES = 4;
  localparam int FIRST_SAMPLE_EDGES = 3;
  localparam real SAMPLE_RESET_NS = 300.0;
  localparam real SAMPLE_RESET_DELAY_NS = 3.0;
  localparam int SETTLE_CYCLES = 3000;
  localparam int REPLY_LIMIT = 2000;
  localparam int EVENT_LIMIT = 40000;
  localparam int RESTART_LIMIT = 2000;
  localparam int LATENCY_LIMIT = 200;
  localparam int SWEEP_LAST = 8;
  localparam real CASE_LIMIT_NS = 2.5e6;
  localparam int RESET_WORDS [4] = '{0, 3, 7, 13};
  localparam int NO_EVENT = 0;
  localparam int MARKER_EVENT = 1;
  localparam int RESET_EVENT = 2;

  typedef enum int {
    RESET_WORD = 1,
    MARKER_ISSUE,
    RESET_SWEEP,
    MARKER_SWEEP
  } case_kind_t;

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

  // settings
  real period_ns;
  real smp_period_ns;
  string stimulus_path;
  string selection;
  real watchdog_ns;

  logic [23:0] stimulus [STIMULUS_DEPTH];
  int line_count;

  // clocks
  int core_edges;
  int smp_edges;

  // sample driver
  bit feeding;
  int next_line;
  int position;
  int acquisitions;
  int event_kind;
  int event_position;
  bit event_done;
  int odd_position;
  bit odd_presented;
  int odd_edge;

  // output stream
  int burst_count;
  bit burst_open;
  int burst_words [BURST_LIMIT];
  int burst_first [BURST_LIMIT];
  int burst_last [BURST_LIMIT];
  int burst_start [BURST_LIMIT];
  int burst_gaps [BURST_LIMIT];
  bit burst_disordered [BURST_LIMIT];
  bit burst_split [BURST_LIMIT];
  int burst_reply_gap [BURST_LIMIT];
  int bursts_lost;
  int last_word_edge;
  bit reply_between;

  // commands and replies
  logic [15:0] command_queue [$];
  int request_queue [$];
  int replies_taken;
  int stray_replies;
  logic [15:0] register_value [16];

  // triggers on the output stream
  bit trigger_armed;
  int trigger_word;
  bit probe_armed;
  bit probe_sent;

  // verdicts
  int cases_run;
  int cases_failed;

  // clocks from absolute edge times, so that rounding never accumulates
  task automatic run_clocks();
    longint core_toggles = 0;
    longint smp_toggles = 0;
    real core_half = period_ns / 2.0;
    real smp_half = smp_period_ns / 2.0;
    real smp_start = core_half + 0.3 * period_ns;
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
        if (!clk_smp) smp_edges++;
        clk_smp = !clk_smp;
        smp_toggles++;
      end
    end
  endtask

  task automatic load_stimulus();
    for (int n = 0; n < STIMULUS_DEPTH; n++) stimulus[n] = '1;
    $readmemh(stimulus_path, stimulus);
    line_count = 0;
    while (line_count < STIMULUS_DEPTH && stimulus[line_count] != '1) line_count++;
    if (line_count == 0 || line_count == STIMULUS_DEPTH || !stimulus[0][16] || !stimulus[0][17])
      $fatal(1, "%s is missing, has no end line or does not start on a frame marker", stimulus_path);
    $display("stimulus %s: %0d samples", stimulus_path, line_count);
  endtask

  // rst_smp_n low now, then the frame marker at the third clk_smp edge after the release
  task automatic pulse_sample_reset();
    feeding = 0;
    smp_valid = 0;
    smp_frame = 0;
    rst_smp_n = 0;
    #(SAMPLE_RESET_NS);
    rst_smp_n = 1;
    repeat (2) @(posedge clk_smp);
    next_line = 0;
    feeding = 1;
  endtask

  // one sample per clk_smp cycle, driven 1 ns after the edge
  task automatic drive_samples();
    forever begin
      @(posedge clk_smp);
      if (odd_presented && odd_edge < 0 && rst_smp_n) odd_edge = core_edges;
      #1;
      if (!feeding) begin
        smp_valid = 0;
        smp_frame = 0;
        continue;
      end

      if (!event_done && event_kind != NO_EVENT && position == event_position) begin
        event_done = 1;
        if (event_kind == MARKER_EVENT) begin
          next_line = 0;
        end else begin
          fork
            pulse_sample_reset();
          join_none
          continue;
        end
      end

      if (next_line == 0) begin
        position = 0;
        acquisitions++;
      end
      if (next_line >= line_count) begin
        smp_valid = 0;
        smp_frame = 0;
        continue;
      end
      smp_q = stimulus[next_line][7:0];
      smp_i = stimulus[next_line][15:8];
      smp_frame = stimulus[next_line][16];
      smp_valid = stimulus[next_line][17];
      if (position == odd_position) odd_presented = 1;
      next_line++;
      position++;
    end
  endtask

  task automatic take_word(input logic [3:0] code, input logic [15:0] value);
    int b;

    if (code == 4'd15) begin
      if (burst_open && !reply_between) burst_reply_gap[burst_count - 1] = core_edges - last_word_edge;
      if (request_queue.size() == 0) stray_replies++;
      else register_value[request_queue.pop_front()] = value;
      replies_taken++;
      reply_between = 1;
      return;
    end

    if (code == 4'd0 || !burst_open) begin
      burst_open = 0;
      if (burst_count >= BURST_LIMIT) begin
        bursts_lost++;
        return;
      end
      b = burst_count;
      burst_count++;
      burst_words[b] = 1;
      burst_first[b] = code;
      burst_last[b] = code;
      burst_start[b] = core_edges;
      burst_gaps[b] = 0;
      burst_disordered[b] = code != 4'd0;
      burst_split[b] = 0;
      burst_reply_gap[b] = -1;
      burst_open = 1;
    end else begin
      b = burst_count - 1;
      if (int'(code) != burst_last[b] + 1) burst_disordered[b] = 1;
      if (reply_between) burst_split[b] = 1;
      if (core_edges != last_word_edge + 1) burst_gaps[b]++;
      burst_words[b]++;
      burst_last[b] = code;
    end
    last_word_edge = core_edges;
    reply_between = 0;
    if (code == 4'(CODES - 1)) burst_open = 0;

    // sample-side reset 3 ns after the edge that transfers the chosen word
    if (trigger_armed && b == TARGET_BURST && int'(code) == trigger_word) begin
      trigger_armed = 0;
      fork
        begin
          #(SAMPLE_RESET_DELAY_NS);
          event_done = 1;
          pulse_sample_reset();
        end
      join_none
    end

    // a request that must wait behind the rest of the burst
    if (probe_armed && b == TARGET_BURST && code == 4'd0) begin
      probe_armed = 0;
      probe_sent = 1;
      command_queue.push_back(16'h5006);
      request_queue.push_back(6);
    end
  endtask

  // output and command ports, from the values before each clk_core edge
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (sym_valid && sym_ready) take_word(sym_code, {sym_i, sym_q});
      if (cmd_valid && cmd_ready && command_queue.size() > 0) void'(command_queue.pop_front());
    end
    cmd_valid <= rst_core_n && command_queue.size() > 0;
    cmd_data <= (command_queue.size() > 0) ? command_queue[0] : 16'h0000;
  end

  task automatic request(input int register);
    register_value[register] = 'x;
    command_queue.push_back(16'h5000 | 16'(register));
    request_queue.push_back(register);
  endtask

  function automatic bit replies_done(input int count);
    return replies_taken >= count && command_queue.size() == 0 && request_queue.size() == 0;
  endfunction

  task automatic wait_replies(input int count, output bit done);
    for (int cycle = 0; cycle < REPLY_LIMIT && !replies_done(count); cycle++) @(posedge clk_core);
    done = replies_done(count);
  endtask

  function automatic bit whole(input int b);
    return burst_words[b] == CODES && burst_first[b] == 0 && burst_last[b] == CODES - 1
        && !burst_disordered[b] && !burst_split[b];
  endfunction

  function automatic string flag_text(input bit flag, input string text);
    return flag ? text : "";
  endfunction

  function automatic string codes_text(input int b);
    if (b >= burst_count) return "none";
    return $sformatf("%0d..%0d", burst_first[b], burst_last[b]);
  endfunction

  // every run starts from a core reset, with both resets released together
  task automatic start_core();
    feeding = 0;
    event_kind = NO_EVENT;
    event_done = 0;
    trigger_armed = 0;
    probe_armed = 0;
    probe_sent = 0;
    odd_position = -1;
    odd_presented = 0;
    odd_edge = -1;

    @(posedge clk_smp);
    #1;
    rst_core_n = 0;
    rst_smp_n = 0;
    smp_valid = 0;
    smp_frame = 0;
    command_queue.delete();
    request_queue.delete();
    replies_taken = 0;
    stray_replies = 0;
    burst_count = 0;
    burst_open = 0;
    bursts_lost = 0;
    last_word_edge = -1;
    reply_between = 0;
    acquisitions = 0;
    position = 0;
    for (int r = 0; r < 16; r++) register_value[r] = 'x;

    repeat (CORE_RESET_EDGES) @(posedge clk_smp);
    #1;
    rst_core_n = 1;
    rst_smp_n = 1;
    repeat (FIRST_SAMPLE_EDGES) @(posedge clk_smp);
    next_line = 0;
    feeding = 1;
  endtask

  task automatic run_case(input case_kind_t kind, input int offset);
    string name;
    string label;
    string problems [$];
    bit done;
    logic [15:0] origin_reply;
    logic [15:0] restarts_before;
    logic [15:0] restarts_after;
    logic [15:0] probe_reply;
    int origin;
    int chip;
    int word;
    int words;
    int latency;
    int extra_replies;

    case (kind)
      RESET_WORD: begin
        name = $sformatf("reset_word%0d", offset);
        label = $sformatf("reset word=%0d", offset);
      end
      MARKER_ISSUE: begin
        name = "marker";
        label = "marker sample=2n+4";
      end
      RESET_SWEEP: begin
        name = $sformatf("sweep_reset_k%0d", offset);
        label = $sformatf("reset k=%0d", offset);
      end
      default: begin
        name = $sformatf("sweep_marker_k%0d", offset);
        label = $sformatf("marker k=%0d", offset);
      end
    endcase
    cases_run++;
    start_core();

    // origin and restart count before the event
    for (int cycle = 0; cycle < 10 * BASELINE_SAMPLE + EVENT_LIMIT && position < BASELINE_SAMPLE; cycle++)
      @(posedge clk_core);
    request(1);
    request(5);
    wait_replies(2, done);
    origin_reply = register_value[1];
    restarts_before = register_value[5];
    if (!done) problems.push_back("no replies to the requests for registers 1 and 5 in slot 1");
    else if (!origin_reply[2])
      problems.push_back($sformatf("register 1 reads %04h in slot 1, not acquired", origin_reply));
    origin = int'(origin_reply[14:8]);
    chip = FIRST_FILTER_CHIP + 16 * TARGET_BURST + 15;
    word = chip + origin / 2 + 15;
    odd_position = 2 * word + 1;

    // the event
    if (problems.size() == 0) begin
      case (kind)
        RESET_WORD: begin
          trigger_word = offset;
          trigger_armed = 1;
        end
        MARKER_ISSUE: begin
          event_kind = MARKER_EVENT;
          event_position = 2 * word + 4;
        end
        RESET_SWEEP: begin
          event_kind = RESET_EVENT;
          event_position = odd_position + offset;
          probe_armed = 1;
        end
        default: begin
          event_kind = MARKER_EVENT;
          event_position = odd_position + offset;
          probe_armed = 1;
        end
      endcase
      for (int cycle = 0; cycle < EVENT_LIMIT && !event_done; cycle++) @(posedge clk_core);
      if (!event_done) problems.push_back($sformatf("the event never took place (%0d bursts)", burst_count));
    end

    // new acquisition, then the count
    if (problems.size() == 0) begin
      for (int cycle = 0; cycle < RESTART_LIMIT && acquisitions < 2; cycle++) @(posedge clk_core);
      if (acquisitions < 2) problems.push_back("no frame marker after the event");
      repeat (SETTLE_CYCLES) @(posedge clk_core);
      extra_replies = probe_sent ? 1 : 0;
      wait_replies(2 + extra_replies, done);
      probe_reply = register_value[6];
      request(5);
      request(1);
      wait_replies(4 + extra_replies, done);
      restarts_after = register_value[5];
      if (!done) begin
        problems.push_back("no replies to the requests for registers 5 and 1 after the restart");
      end else begin
        if (restarts_after !== {restarts_before[15:8], restarts_before[7:0] + 8'd1})
          problems.push_back($sformatf("register 5 went from %04h to %04h, expected %04h", restarts_before,
                                       restarts_after, {restarts_before[15:8], restarts_before[7:0] + 8'd1}));
        if (register_value[1] != 16'h0000)
          problems.push_back($sformatf("register 1 reads %04h after the restart", register_value[1]));
        if (probe_sent && probe_reply != 16'h7fff)
          problems.push_back($sformatf("register 6 reads %04h during the burst", probe_reply));
      end
    end

    // the burst of chip t
    words = (burst_count > TARGET_BURST) ? burst_words[TARGET_BURST] : 0;
    latency = (words > 0 && odd_edge >= 0) ? burst_start[TARGET_BURST] - odd_edge : -1;
    $display("BURST %s words=%0d codes=%s", label, words, codes_text(TARGET_BURST));
    $display("  %s: origin %0d, chip %0d, word %0d, %s, %s, register 5 %04h to %04h%s", name, origin, chip, word,
             (kind == RESET_WORD) ? $sformatf("reset %0.0f ns after word %0d", SAMPLE_RESET_DELAY_NS, offset)
                                  : $sformatf("event on sample %0d", event_position),
             (latency >= 0) ? $sformatf("code 0 %0d cycles after sample %0d", latency, odd_position) : "no code 0",
             restarts_before, restarts_after, probe_sent ? $sformatf(", register 6 %04h", probe_reply) : "");
    if (words > 0) begin
      if (burst_split[TARGET_BURST])
        problems.push_back($sformatf("a status reply split the burst of chip %0d", chip));
      if (!whole(TARGET_BURST)) begin
        problems.push_back($sformatf("the burst of chip %0d has %0d of %0d words, codes %s%s", chip, words,
                                     CODES, codes_text(TARGET_BURST),
                                     flag_text(burst_disordered[TARGET_BURST], " out of order")));
        if (!burst_split[TARGET_BURST] && burst_reply_gap[TARGET_BURST] >= 0
            && burst_reply_gap[TARGET_BURST] <= CODES)
          problems.push_back($sformatf("a status reply followed code %0d of the unfinished burst of chip %0d",
                                       burst_last[TARGET_BURST], chip));
      end
      if (odd_edge < 0)
        problems.push_back($sformatf("the burst of chip %0d left, but sample %0d was never taken", chip,
                                     odd_position));
      else if (latency <= 0 || latency > LATENCY_LIMIT)
        problems.push_back($sformatf("code 0 of burst %0d left %0d cycles after sample %0d, not the burst of chip %0d",
                                     TARGET_BURST, latency, odd_position, chip));
    end else if (kind == RESET_WORD) begin
      problems.push_back($sformatf("the burst of chip %0d never came", chip));
    end
    if (words > 0 && burst_gaps[TARGET_BURST] > 0)
      $display("  %s: the burst of chip %0d left with %0d idle cycles inside it", name, chip,
               burst_gaps[TARGET_BURST]);

    // every other burst of the run
    for (int b = 0; b < burst_count; b++)
      if (b != TARGET_BURST && !whole(b))
        problems.push_back($sformatf("burst %0d has %0d words, codes %s%s%s", b, burst_words[b], codes_text(b),
                                     flag_text(burst_disordered[b], " out of order"),
                                     flag_text(burst_split[b], ", split by a reply")));
    if (burst_count > TARGET_BURST + 1 || bursts_lost > 0)
      problems.push_back($sformatf("%0d bursts after the burst of chip %0d",
                                   burst_count + bursts_lost - TARGET_BURST - 1, chip));
    if (stray_replies > 0) problems.push_back($sformatf("%0d replies without a request", stray_replies));

    if (problems.size() == 0) begin
      $display("BURST_RESTART PASS %s", name);
    end else begin
      cases_failed++;
      foreach (problems[p]) $display("BURST_RESTART FAIL %s: %s", name, problems[p]);
    end
  endtask

  function automatic bit selected(input string group);
    return selection == "all" || selection == group;
  endfunction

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
    core_edges = 0;
    smp_edges = 0;
    feeding = 0;
    event_kind = NO_EVENT;
    cases_run = 0;
    cases_failed = 0;

    period_ns = 13.02;
    void'($value$plusargs("period_ns=%f", period_ns));
    smp_period_ns = 10.0 * period_ns;
    stimulus_path = "tests/cases/fullscale/stimulus.hex";
    void'($value$plusargs("stimulus=%s", stimulus_path));
    selection = "all";
    void'($value$plusargs("scenario=%s", selection));
    if (!(selection inside {"all", "reset", "marker", "sweep"})) $fatal(1, "unknown scenario %s", selection);
    load_stimulus();

    watchdog_ns = CASE_LIMIT_NS * real'((selected("reset") ? 4 : 0) + (selected("marker") ? 1 : 0)
                                        + (selected("sweep") ? 2 * (SWEEP_LAST + 1) : 0));
    fork
      run_clocks();
      drive_samples();
      begin
        #(watchdog_ns);
        $display("BURST_RESTART FAIL watchdog: no verdict after %0.0f ns", watchdog_ns);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    if (selected("reset"))
      foreach (RESET_WORDS[w]) run_case(RESET_WORD, RESET_WORDS[w]);
    if (selected("marker")) run_case(MARKER_ISSUE, 3);
    if (selected("sweep")) begin
      for (int k = 0; k <= SWEEP_LAST; k++) run_case(RESET_SWEEP, k);
      for (int k = 0; k <= SWEEP_LAST; k++) run_case(MARKER_SWEEP, k);
    end

    $display("burst_restart: %0d of %0d cases failed", cases_failed, cases_run);
    if (cases_failed > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d cases failed", cases_failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
