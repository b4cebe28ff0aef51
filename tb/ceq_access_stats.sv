// port access statistics of each sram macro, printed at the end of a run

// cycles are counted by ceq_tb.core_edges, which the testbench advances before it raises
// clk_core, so that every gated clock edge reads the count of its own cycle
module ceq_access_stats (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [7:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [7:0] addr1
);

  localparam int WINDOW = 20;
  localparam int SHORT_WINDOW = 18;
  localparam int GAP_BINS = 5;
  localparam int ROW_BINS = 4;
  localparam int WORD_BINS = 33;
  localparam int ROWS = 128;
  localparam int WORDS = 256;
  localparam longint NEVER = -(64'sd1 << 40);

  // port 1
  longint reads;
  longint read_gap [GAP_BINS];
  longint last_read;
  longint run;
  longint longest_run;
  longint bursts;
  longint recent [WINDOW];
  int     recent_head;
  longint most_in_window;
  longint most_in_short_window;

  // port 0
  longint writes;
  longint write_gap [GAP_BINS];
  longint last_write;

  // read to the next write of the same row (row = addr[7:1], two words a row)
  longint row_gap [ROW_BINS];
  longint row_pending [ROWS];
  longint row_recent [ROWS][3];
  int     row_recent_count [ROWS];
  longint row_last_write [ROWS];

  // latest read of a word to its next write, and write to the next read
  longint read_to_write [WORD_BINS];
  longint write_to_read [WORD_BINS];
  longint word_read [WORDS];
  longint word_write [WORDS];
  logic   word_read_open [WORDS];
  logic   word_write_open [WORDS];

  string path;

  initial path = $sformatf("%m");

  function automatic longint cycle_now();
    return longint'(ceq_tb.core_edges);
  endfunction

  function automatic int gap_bin(longint gap, int limit);
    return gap >= limit ? limit - 1 : int'(gap);
  endfunction

  initial begin
    reads = 0;
    writes = 0;
    last_read = NEVER;
    last_write = NEVER;
    run = 0;
    longest_run = 0;
    bursts = 0;
    recent_head = 0;
    most_in_window = 0;
    most_in_short_window = 0;
    for (int index = 0; index < GAP_BINS; index++) begin
      read_gap[index] = 0;
      write_gap[index] = 0;
    end
    for (int index = 0; index < ROW_BINS; index++) row_gap[index] = 0;
    for (int index = 0; index < WORD_BINS; index++) begin
      read_to_write[index] = 0;
      write_to_read[index] = 0;
    end
    for (int slot = 0; slot < WINDOW; slot++) recent[slot] = NEVER;
    for (int row = 0; row < ROWS; row++) begin
      row_pending[row] = 0;
      row_recent_count[row] = 0;
      row_last_write[row] = NEVER;
    end
    for (int word = 0; word < WORDS; word++) begin
      word_read_open[word] = 1'b0;
      word_write_open[word] = 1'b0;
      word_write[word] = NEVER;
    end
  end

  always @(posedge clk1) begin
    if (clk1 === 1'b1 && csb1 === 1'b0 && !$isunknown(addr1)) begin
      longint now;
      longint in_window;
      longint in_short_window;
      int row;
      now = cycle_now();
      row = int'(addr1[7:1]);
      reads++;

      // gaps and runs
      if (last_read != NEVER) read_gap[gap_bin(now - last_read, GAP_BINS + 1) - 1]++;
      if (now - last_read == 1) begin
        run++;
      end else begin
        run = 1;
        bursts++;
      end
      if (run > longest_run) longest_run = run;
      last_read = now;

      // busiest windows that end at this read
      recent[recent_head] = now;
      recent_head = (recent_head + 1) % WINDOW;
      in_window = 0;
      in_short_window = 0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (recent[slot] > now - WINDOW) in_window++;
        if (recent[slot] > now - SHORT_WINDOW) in_short_window++;
      end
      if (in_window > most_in_window) most_in_window = in_window;
      if (in_short_window > most_in_short_window) most_in_short_window = in_short_window;

      // a write into the row at this same edge may already have been counted
      if (row_last_write[row] == now) begin
        row_gap[0]++;
      end else begin
        row_pending[row]++;
        row_recent[row][row_recent_count[row] % 3] = now;
        row_recent_count[row]++;
      end

      if (word_write[addr1] == now) begin
        read_to_write[0]++;
      end else begin
        word_read[addr1] = now;
        word_read_open[addr1] = 1'b1;
      end
      if (word_write_open[addr1] && word_write[addr1] < now) begin
        write_to_read[gap_bin(now - word_write[addr1], WORD_BINS)]++;
        word_write_open[addr1] = 1'b0;
      end
    end
  end

  always @(posedge clk0) begin
    if (clk0 === 1'b1 && csb0 === 1'b0 && web0 === 1'b0 && !$isunknown(addr0)) begin
      longint now;
      int row;
      int listed;
      now = cycle_now();
      row = int'(addr0[7:1]);
      writes++;

      if (last_write != NEVER) write_gap[gap_bin(now - last_write, GAP_BINS + 1) - 1]++;
      last_write = now;

      // settle every read of the row still waiting for a write
      listed = row_recent_count[row] < 3 ? row_recent_count[row] : 3;
      for (int slot = 0; slot < listed; slot++) begin
        row_gap[gap_bin(now - row_recent[row][slot], ROW_BINS)]++;
      end
      row_gap[ROW_BINS - 1] += row_pending[row] - listed;
      row_pending[row] = 0;
      row_recent_count[row] = 0;
      row_last_write[row] = now;

      if (word_read_open[addr0]) begin
        read_to_write[gap_bin(now - word_read[addr0], WORD_BINS)]++;
        word_read_open[addr0] = 1'b0;
      end
      word_write[addr0] = now;
      word_write_open[addr0] = 1'b1;
    end
  end

  final begin
    longint unsettled;
    string read_text;
    string write_text;
    string row_text;
    string read_to_write_text;
    string write_to_read_text;
    unsettled = 0;
    for (int row = 0; row < ROWS; row++) unsettled += row_pending[row];
    read_text = $sformatf("%0d", read_gap[0]);
    write_text = $sformatf("%0d", write_gap[0]);
    for (int index = 1; index < GAP_BINS; index++) begin
      read_text = {read_text, $sformatf(",%0d", read_gap[index])};
      write_text = {write_text, $sformatf(",%0d", write_gap[index])};
    end
    row_text = $sformatf("%0d", row_gap[0]);
    for (int index = 1; index < ROW_BINS; index++) row_text = {row_text, $sformatf(",%0d", row_gap[index])};
    read_to_write_text = $sformatf("%0d", read_to_write[0]);
    write_to_read_text = $sformatf("%0d", write_to_read[0]);
    for (int index = 1; index < WORD_BINS; index++) begin
      read_to_write_text = {read_to_write_text, $sformatf(",%0d", read_to_write[index])};
      write_to_read_text = {write_to_read_text, $sformatf(",%0d", write_to_read[index])};
    end

    $display("ACCESS %s cycles=%0d reads=%0d writes=%0d bursts=%0d longest_run=%0d window_%0d=%0d window_%0d=%0d",
             path, cycle_now(), reads, writes, bursts, longest_run, WINDOW, most_in_window, SHORT_WINDOW,
             most_in_short_window);
    $display("ACCESS %s read_gap=%s write_gap=%s row_gap=%s,%0d", path, read_text, write_text, row_text, unsettled);
    $display("ACCESS %s read_to_write=%s", path, read_to_write_text);
    $display("ACCESS %s write_to_read=%s", path, write_to_read_text);
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 ceq_access_stats u_access_stats (.*);
