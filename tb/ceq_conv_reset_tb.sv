`timescale 1ns/1ps

// the locked bench runs the conv_reset case and checks every symbol and status reply;
// this monitor holds the update lanes' gated clocks to the model's slot table. Lines
// within MARGIN of a slot boundary go unchecked, since the filter's strobe switches the
// lanes a few cycles after it.
module ceq_conv_reset_tb;

  localparam int GATE_LIMIT = 64;
  localparam int SLOT_LIMIT = 32;
  localparam int INFO_DEPTH = 8 + 3 * SLOT_LIMIT + 1;
  localparam int HEADER_WORDS = 8;
  // in a slot where the update runs, a copy with no edge for this many clk_core cycles has stopped
  localparam int GAP_LIMIT = 100;

  ceq_tb ceq_tb ();

  logic [GATE_LIMIT-1:0] gclk;
  int gate_count;

  ceq_conv_reset_gates u_gates (
    .gclk  (gclk),
    .count (gate_count)
  );

  // the model's table
  logic [31:0] info [INFO_DEPTH];
  string info_path;
  int slot_count;
  int first_eq_slot;
  int converged_slot;
  int verdict_line;
  int replies_due;
  int margin;
  int slot_number [SLOT_LIMIT];
  int slot_line [SLOT_LIMIT];
  bit slot_eq [SLOT_LIMIT];
  bit slot_converged [SLOT_LIMIT];

  // window w: 0 before the first filter slot, k + 1 in listed slot k
  int edges [GATE_LIMIT][SLOT_LIMIT + 1];
  bit faulted [GATE_LIMIT][SLOT_LIMIT + 1];
  int first_edge_cycle [GATE_LIMIT][SLOT_LIMIT + 1];
  int last_edge_cycle [GATE_LIMIT][SLOT_LIMIT + 1];
  int latest_edge [GATE_LIMIT];
  logic [GATE_LIMIT-1:0] previous;
  bit ready;
  bit verdict_done;
  int faults;
  bit scan_reported;

  function automatic bit runs_in(input int window);
    if (window <= 0) return 0;
    return slot_eq[window - 1] && !slot_converged[window - 1];
  endfunction

  function automatic string window_text(input int window);
    if (window == 0) return "before the first filter slot";
    if (!slot_eq[window - 1]) return $sformatf("rake slot %0d", slot_number[window - 1]);
    if (slot_converged[window - 1]) return $sformatf("converged slot %0d", slot_number[window - 1]);
    return $sformatf("equalizer slot %0d before convergence", slot_number[window - 1]);
  endfunction

  // the window of stimulus line `line`, or -1 within `margin` lines of a slot boundary
  function automatic int window_of(input int line);
    if (line < slot_line[0] - margin) return 0;
    for (int k = 0; k < slot_count; k++) begin
      int next = (k + 1 < slot_count) ? slot_line[k + 1] : 32'h7fffffff;
      if (line >= slot_line[k] + margin && line < next - margin) return k + 1;
    end
    return -1;
  endfunction

  task automatic fault(input string message);
    faults++;
    $display("CONV_RESET FAIL %s", message);
  endtask

  task automatic load_info();
    for (int n = 0; n < INFO_DEPTH; n++) info[n] = '1;
    info_path = "tests/cases/conv_reset/monitor.hex";
    void'($value$plusargs("conv_reset_info=%s", info_path));
    $readmemh(info_path, info);
    slot_count = int'(info[0]);
    if (info[0] === '1 || $isunknown(info[0]) || slot_count < 1 || slot_count > SLOT_LIMIT
        || info[HEADER_WORDS + 3 * slot_count] !== '1) begin
      fault($sformatf("%s is missing or does not hold a slot table", info_path));
      return;
    end
    first_eq_slot = int'(info[1]);
    converged_slot = int'(info[2]);
    verdict_line = int'(info[3]);
    replies_due = int'(info[4]);
    margin = int'(info[5]);
    for (int k = 0; k < slot_count; k++) begin
      slot_number[k] = int'(info[HEADER_WORDS + 3 * k]);
      slot_line[k] = int'(info[HEADER_WORDS + 3 * k + 1]);
      slot_eq[k] = info[HEADER_WORDS + 3 * k + 2][0];
      slot_converged[k] = info[HEADER_WORDS + 3 * k + 2][1];
    end
    $display("conv_reset: the model runs the equalizer from slot %0d and converges at slot %0d (boundary at line %0d); verdict at line %0d",
             first_eq_slot, converged_slot, slot_line[converged_slot - slot_number[0]], verdict_line);
    if (gate_count < 1 || gate_count > GATE_LIMIT) begin
      fault($sformatf("%0d copies of the update gates handed to the monitor", gate_count));
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      int copies = 0;
      for (int i = 0; i < gate_count; i++) if (u_gates.lane(i) == lane) copies++;
      if (copies == 0) fault($sformatf("no copy of the update gate of lane %0d found", lane));
    end
    for (int i = 0; i < gate_count; i++)
      $display("conv_reset: gate %0d, lane %0d: %s", i, u_gates.lane(i), u_gates.name(i));
    ready = 1;
  endtask

  // each rise of a gated clock, and each step into an unknown value, while the stimulus runs
  int window;

  always @(gclk) begin
    if (ready && ceq_tb.current_line >= 0) begin
      window = window_of(ceq_tb.current_line);
      if (ceq_tb.scan_en !== 1'b0 && !scan_reported) begin
        scan_reported = 1;
        fault($sformatf("scan_en is %b at cycle %0d; the gated clocks are checked only while it is 0",
                        ceq_tb.scan_en, ceq_tb.core_edges));
      end
      for (int i = 0; i < gate_count; i++) begin
        if (gclk[i] === 1'b1 && previous[i] !== 1'b1) latest_edge[i] = ceq_tb.core_edges;
        if (gclk[i] !== previous[i] && gclk[i] !== 1'b0 && window >= 0) begin
          edges[i][window]++;
          if (first_edge_cycle[i][window] < 0) first_edge_cycle[i][window] = ceq_tb.core_edges;
          last_edge_cycle[i][window] = ceq_tb.core_edges;
          if ((!runs_in(window) || gclk[i] !== 1'b1) && !faulted[i][window]) begin
            string what;
            if (gclk[i] === 1'b1) what = "edge";
            else what = "unknown value";
            faulted[i][window] = 1;
            fault($sformatf("%s: %s in %s, at clk_core cycle %0d (line %0d)", u_gates.name(i), what,
                            window_text(window), ceq_tb.core_edges, ceq_tb.current_line));
          end
        end
      end
    end
    previous = gclk;
  end

  task automatic verdict();
    string counts;
    verdict_done = 1;
    for (int i = 0; i < gate_count; i++) begin
      counts = $sformatf("%0d before", edges[i][0]);
      for (int k = 0; k < slot_count; k++) counts = {counts, $sformatf(", slot %0d %0d", slot_number[k], edges[i][k + 1])};
      $display("conv_reset: %s: edges %s", u_gates.name(i), counts);
      for (int w = 1; w <= slot_count; w++)
        if (runs_in(w) && edges[i][w] == 0)
          fault($sformatf("%s: no edge in %s", u_gates.name(i), window_text(w)));
    end
    if (ceq_tb.replies_matched < replies_due)
      fault($sformatf("%0d of the %0d status replies matched by line %0d", ceq_tb.replies_matched, replies_due,
                      verdict_line));
    if (faults == 0)
      $display("CONV_RESET PASS: %0d status replies as the model gives, converged from slot %0d; %0d copies of the update gates ran in every equalizer slot before it and had no edge from it on (cycle %0d)",
               ceq_tb.replies_matched, converged_slot, gate_count, ceq_tb.core_edges);
    else
      $display("CONV_RESET FAIL: %0d faults by line %0d (cycle %0d)", faults, verdict_line, ceq_tb.core_edges);
  endtask

  // a copy that stops where the update runs is reported at once, before the symbols show it
  int gap_window;

  always @(posedge ceq_tb.clk_core) begin
    if (ready && ceq_tb.current_line >= 0) begin
      gap_window = window_of(ceq_tb.current_line);
      if (runs_in(gap_window)) begin
        for (int i = 0; i < gate_count; i++) begin
          if (ceq_tb.core_edges - latest_edge[i] > GAP_LIMIT && !faulted[i][gap_window]) begin
            faulted[i][gap_window] = 1;
            fault($sformatf("%s: no edge for %0d cycles in %s, at clk_core cycle %0d (line %0d)", u_gates.name(i),
                            GAP_LIMIT, window_text(gap_window), ceq_tb.core_edges, ceq_tb.current_line));
          end
        end
      end
    end
    if (ready && !verdict_done && ceq_tb.current_line >= verdict_line) verdict();
  end

  initial begin
    ready = 0;
    verdict_done = 0;
    faults = 0;
    scan_reported = 0;
    previous = '0;
    for (int i = 0; i < GATE_LIMIT; i++)
      for (int w = 0; w <= SLOT_LIMIT; w++) begin
        edges[i][w] = 0;
        faulted[i][w] = 0;
        first_edge_cycle[i][w] = -1;
        last_edge_cycle[i][w] = -1;
      end
    for (int i = 0; i < GATE_LIMIT; i++) latest_edge[i] = 0;
    #0.5;
    load_info();
  end

endmodule
