`timescale 1ns/1ps

module ceq_status_decision_tb #(
  parameter int LANES = 4
);

  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int DECISION_LIMIT = 16;
  localparam int READ_LIMIT = 1024;
  localparam int SLOT_CHIPS = 2560;
  localparam int DECISION_CHIP = 1024;
  localparam int CORE_RESET_EDGES = 4;
  localparam int FIRST_SAMPLE_EDGES = 3;
  localparam int LEAD_WORDS = 40;
  // registers 2 and 3 must show the new decision from this cycle on
  localparam int SETTLED_CYCLES = 300;
  localparam int READ_SPAN = 420;
  localparam int FIRST_READ_LIMIT = -700;
  localparam int GAP_LIMIT = 40;
  // a word is written every 20 cycles while samples arrive
  localparam int STALL_LIMIT = 2000;
  localparam int REPLY_LIMIT = 2000;
  localparam real MARGIN_NS = 1.0e5;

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

  ceq #(
    .LANES (LANES)
  ) dut (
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
  string decisions_path;
  real watchdog_ns;

  logic [23:0] stimulus [STIMULUS_DEPTH];
  int line_count;
  logic [39:0] table_lines [DECISION_LIMIT];
  int decision_count;
  int decision_slot [DECISION_LIMIT];
  logic [15:0] predicted [DECISION_LIMIT][2];

  // clocks
  int core_edges;

  // sample driver
  bit feeding;
  int next_line;

  // decision points, seen through the writer's word count
  logic [15:0] word_count;
  logic [15:0] last_word_count;
  int watched_word;
  bit watching;
  int decision_edge [DECISION_LIMIT];

  // requests and replies
  bit requesting;
  int window;
  logic [3:0] next_register;
  int pending [$];
  int read_count [DECISION_LIMIT][2];
  int read_edge [DECISION_LIMIT][2][READ_LIMIT];
  logic [15:0] read_value [DECISION_LIMIT][2][READ_LIMIT];
  int reads_lost;
  int replies_taken;
  int stray_replies;
  int requests_taken;

  // verdicts
  int cases_run;
  int cases_failed;
  bit replies_failed;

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
        clk_smp = !clk_smp;
        smp_toggles++;
      end
    end
  endtask

  task automatic load_files();
    for (int n = 0; n < STIMULUS_DEPTH; n++) stimulus[n] = '1;
    $readmemh(stimulus_path, stimulus);
    line_count = 0;
    while (line_count < STIMULUS_DEPTH && stimulus[line_count] != '1) line_count++;
    if (line_count == 0 || line_count == STIMULUS_DEPTH || !stimulus[0][16] || !stimulus[0][17])
      $fatal(1, "%s is missing, has no end line or does not start on a frame marker", stimulus_path);

    for (int k = 0; k < DECISION_LIMIT; k++) table_lines[k] = '1;
    $readmemh(decisions_path, table_lines);
    decision_count = 0;
    while (decision_count < DECISION_LIMIT && table_lines[decision_count] != '1) begin
      if ($isunknown(table_lines[decision_count]))
        $fatal(1, "%s: line %0d is not a decision", decisions_path, decision_count);
      decision_slot[decision_count] = int'(table_lines[decision_count][39:32]);
      predicted[decision_count][1] = table_lines[decision_count][31:16];
      predicted[decision_count][0] = table_lines[decision_count][15:0];
      if (decision_slot[decision_count] != decision_count + 1)
        $fatal(1, "%s: line %0d is the decision of slot %0d, slot %0d expected", decisions_path, decision_count,
               decision_slot[decision_count], decision_count + 1);
      decision_count++;
    end
    if (decision_count == 0 || decision_count == DECISION_LIMIT)
      $fatal(1, "%s is missing or has no end line", decisions_path);
    $display("stimulus %s: %0d samples; %s: %0d decisions", stimulus_path, line_count, decisions_path,
             decision_count);
  endtask

  // one sample per clk_smp cycle, driven 1 ns after the edge
  task automatic drive_samples();
    forever begin
      @(posedge clk_smp);
      #1;
      if (!feeding || next_line >= line_count) begin
        smp_valid = 0;
        smp_frame = 0;
        continue;
      end
      smp_q = stimulus[next_line][7:0];
      smp_i = stimulus[next_line][15:8];
      smp_frame = stimulus[next_line][16];
      smp_valid = stimulus[next_line][17];
      next_line++;
    end
  endtask

  // A word is written at the edge where the count moves past it, so the decision point is
  // the edge before the first one that samples the count one higher.
  always @(posedge clk_core) begin
    word_count = dut.wr_count;
    if (watching && int'(word_count) == watched_word + 1 && int'(last_word_count) == watched_word) begin
      decision_edge[window] = core_edges - 1;
      watching = 0;
    end
    last_word_count = word_count;
  end

  // ports, from the values before each clk_core edge
  int reply_read;
  int taken_register;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (sym_valid && sym_ready && sym_code == 4'd15) begin
        replies_taken++;
        if (pending.size() == 0) begin
          stray_replies++;
        end else begin
          reply_read = pending.pop_front();
          if (reply_read >= 0)
            read_value[reply_read / (2 * READ_LIMIT)][(reply_read / READ_LIMIT) % 2][reply_read % READ_LIMIT]
              = {sym_i, sym_q};
        end
      end
      if (cmd_valid && cmd_ready) begin
        taken_register = (cmd_data[3:0] == 4'd3) ? 1 : 0;
        requests_taken++;
        next_register = (cmd_data[3:0] == 4'd3) ? 4'd2 : 4'd3;
        if (read_count[window][taken_register] < READ_LIMIT) begin
          read_edge[window][taken_register][read_count[window][taken_register]] = core_edges;
          read_value[window][taken_register][read_count[window][taken_register]] = 'x;
          pending.push_back((2 * window + taken_register) * READ_LIMIT + read_count[window][taken_register]);
          read_count[window][taken_register]++;
        end else begin
          reads_lost++;
          pending.push_back(-1);
        end
      end
    end
    cmd_valid <= rst_core_n && requesting;
    cmd_data <= 16'h5000 | 16'(next_register);
  end

  task automatic start_core();
    @(posedge clk_smp);
    #1;
    rst_core_n = 0;
    rst_smp_n = 0;
    repeat (CORE_RESET_EDGES) @(posedge clk_smp);
    #1;
    rst_core_n = 1;
    rst_smp_n = 1;
    repeat (FIRST_SAMPLE_EDGES) @(posedge clk_smp);
    next_line = 0;
    feeding = 1;
  endtask

  // requests from LEAD_WORDS before the decision point of window k to READ_SPAN cycles after it
  task automatic read_across(input int k, output string problem);
    int word = SLOT_CHIPS * decision_slot[k] + DECISION_CHIP;
    logic [15:0] previous_count;

    problem = "";
    for (int still = 0; still < STALL_LIMIT && int'(word_count) < word - LEAD_WORDS; still++) begin
      previous_count = word_count;
      @(posedge clk_core);
      if (word_count != previous_count) still = 0;
    end
    if (int'(word_count) >= word) begin
      problem = $sformatf("the writer was at word %0d before the reads began", word_count);
      return;
    end
    if (int'(word_count) < word - LEAD_WORDS) begin
      problem = $sformatf("the writer stopped at word %0d", word_count);
      return;
    end
    @(negedge clk_core);
    window = k;
    watched_word = word;
    watching = 1;
    requesting = 1;
    for (int cycle = 0; cycle < 2 * LEAD_WORDS * 20 + READ_SPAN + REPLY_LIMIT; cycle++) begin
      @(negedge clk_core);
      if (decision_edge[k] >= 0 && read_count[k][0] > 0 && read_count[k][1] > 0
          && read_edge[k][0][read_count[k][0] - 1] >= decision_edge[k] + READ_SPAN
          && read_edge[k][1][read_count[k][1] - 1] >= decision_edge[k] + READ_SPAN) break;
    end
    requesting = 0;
    watching = 0;
    if (decision_edge[k] < 0) problem = $sformatf("the writer never wrote word %0d", word);
  endtask

  function automatic string signed_text(input int value);
    return (value >= 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // the reads of register 2 (r = 0) or 3 (r = 1) across decision k
  task automatic judge(input int k, input int r, input string window_problem);
    int register = r + 2;
    logic [15:0] old_value = (k == 0) ? 16'h0000 : predicted[k - 1][r];
    logic [15:0] new_value = predicted[k][r];
    string head = $sformatf("lanes=%0d slot=%0d reg=%0d old=%04h new=%04h", LANES, decision_slot[k], register,
                            old_value, new_value);
    int count = read_count[k][r];
    int bad = 0;
    int first_bad = -1;
    int last_old = -1;
    int first_new = -1;
    int largest_gap = 0;
    bit seen_old = 0;
    bit seen_new = 0;
    string runs = "";
    bit run_open = 0;
    int run_first = 0;
    int offset [];

    cases_run++;
    if (window_problem != "") begin
      cases_failed++;
      $display("STATUS_DECISION FAIL %s: %s", head, window_problem);
      return;
    end

    offset = new[count];
    for (int n = 0; n < count; n++) begin
      offset[n] = read_edge[k][r][n] - decision_edge[k];
      if (n > 0 && offset[n] - offset[n - 1] > largest_gap)
        largest_gap = offset[n] - offset[n - 1];
      if ($isunknown(read_value[k][r][n]) || !(read_value[k][r][n] == new_value
          || (offset[n] < SETTLED_CYCLES && read_value[k][r][n] == old_value))) begin
        bad++;
        if (first_bad < 0) first_bad = n;
        if (!run_open) run_first = offset[n];
        run_open = 1;
        if (n + 1 == count || read_value[k][r][n + 1] !== read_value[k][r][n]) begin
          runs = {runs, (runs == "") ? "" : ", ",
                  $sformatf("%04h at %s to %s", read_value[k][r][n], signed_text(run_first), signed_text(offset[n]))};
          run_open = 0;
        end
      end else if (read_value[k][r][n] == new_value && !seen_new) begin
        seen_new = 1;
        first_new = offset[n];
      end
      if (read_value[k][r][n] === old_value && old_value != new_value) begin
        seen_old = 1;
        last_old = offset[n];
      end
    end

    if (count == 0 || offset[0] > FIRST_READ_LIMIT || offset[count - 1] < READ_SPAN) begin
      cases_failed++;
      $display("STATUS_DECISION FAIL %s: the reads do not cover %0d to +%0d cycles (%0d reads%s)", head,
               FIRST_READ_LIMIT, READ_SPAN, count,
               (count > 0) ? $sformatf(", %0d to %0d", offset[0], offset[count - 1]) : "");
    end else if (bad > 0) begin
      cases_failed++;
      $display("STATUS_DECISION FAIL %s first bad read at %s cycles: %04h (%0d of %0d reads bad)", head,
               signed_text(offset[first_bad]), read_value[k][r][first_bad], bad, count);
      $display("  lanes=%0d slot=%0d reg=%0d bad reads: %s", LANES, decision_slot[k], register, runs);
    end else if (largest_gap > GAP_LIMIT) begin
      cases_failed++;
      $display("STATUS_DECISION FAIL %s: %0d cycles between two reads", head, largest_gap);
    end else begin
      $display("STATUS_DECISION PASS %s reads=%0d from %s to %s, old until %s, new from %s, gaps up to %0d",
               head, count, signed_text(offset[0]), signed_text(offset[count - 1]),
               seen_old ? signed_text(last_old) : "none", seen_new ? signed_text(first_new) : "none", largest_gap);
    end
  endtask

  initial begin
    string problems [DECISION_LIMIT];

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
    feeding = 0;
    next_line = 0;
    watching = 0;
    requesting = 0;
    window = 0;
    next_register = 4'd3;
    reads_lost = 0;
    replies_taken = 0;
    stray_replies = 0;
    requests_taken = 0;
    cases_run = 0;
    cases_failed = 0;
    replies_failed = 0;
    for (int k = 0; k < DECISION_LIMIT; k++) begin
      decision_edge[k] = -1;
      read_count[k][0] = 0;
      read_count[k][1] = 0;
    end

    period_ns = 13.02;
    void'($value$plusargs("period_ns=%f", period_ns));
    smp_period_ns = 10.0 * period_ns;
    stimulus_path = "tests/cases/status_decision/stimulus.hex";
    void'($value$plusargs("stimulus=%s", stimulus_path));
    decisions_path = "tests/cases/status_decision/decisions.hex";
    void'($value$plusargs("decisions=%s", decisions_path));
    load_files();

    watchdog_ns = smp_period_ns * real'(line_count + 100) + MARGIN_NS;
    fork
      run_clocks();
      drive_samples();
      begin
        #(watchdog_ns);
        $display("STATUS_DECISION FAIL watchdog: no verdict after %0.0f ns", watchdog_ns);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    start_core();
    for (int k = 0; k < decision_count; k++) begin
      if (k > 0 && problems[k - 1] != "") problems[k] = $sformatf("not read after the failure at slot %0d",
                                                                  decision_slot[k - 1]);
      else read_across(k, problems[k]);
    end
    for (int cycle = 0; cycle < REPLY_LIMIT && pending.size() > 0; cycle++) @(posedge clk_core);
    repeat (20) @(posedge clk_core);

    for (int k = 0; k < decision_count; k++) begin
      if (decision_edge[k] >= 0)
        $display("  slot %0d: decision point at clk_core edge %0d, %0d reads of register 2 and %0d of register 3",
                 decision_slot[k], decision_edge[k], read_count[k][0], read_count[k][1]);
      judge(k, 1, problems[k]);
      judge(k, 0, problems[k]);
    end
    if (pending.size() > 0 || stray_replies > 0 || reads_lost > 0) begin
      replies_failed = 1;
      $display("STATUS_DECISION FAIL lanes=%0d replies: %0d requests taken, %0d replies, %0d unanswered, %0d without a request, %0d over the read limit",
               LANES, requests_taken, replies_taken, pending.size(), stray_replies, reads_lost);
    end

    $display("status_decision: %0d of %0d cases failed at LANES = %0d", cases_failed, cases_run, LANES);
    if (cases_failed > 0 || replies_failed) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d cases failed", cases_failed + int'(replies_failed));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
