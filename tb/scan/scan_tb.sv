module scan_tb;

  localparam int CHAINS = 8;
  // bits past the longest chain that must all match before a length is accepted
  localparam int MATCH_BITS = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cmd_ready;
  wire sym_valid;
  wire [7:0] sym_i;
  wire [7:0] sym_q;
  wire [3:0] sym_code;

  // shift mode with the tester clock on both clock pins and the resets held off
  ceq dut (
    .clk_core   (clock),
    .clk_smp    (clock),
    .rst_core_n (1'b1),
    .rst_smp_n  (1'b1),
    .smp_i      (8'd0),
    .smp_q      (8'd0),
    .smp_valid  (1'b0),
    .smp_frame  (1'b0),
    .cmd_data   (16'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_code   (sym_code),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #20 clock = ~clock;

  int longest;
  int cycles;
  bit sent[CHAINS][];
  bit seen[CHAINS][];
  logic [31:0] state[CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  function automatic bit repeats(int chain, int lag);
    for (int k = lag; k < cycles; k++) begin
      if (seen[chain][k] != sent[chain][k - lag]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // the shortest lag at which scan_out repeats scan_in for every later bit
  function automatic int chain_length(int chain);
    for (int lag = 0; lag <= longest; lag++) begin
      if (repeats(chain, lag)) return lag;
    end
    return -1;
  endfunction

  initial begin
    int failures = 0;
    if (!$value$plusargs("longest=%d", longest)) $fatal(1, "scan_tb: +longest=N is required");
    cycles = longest + MATCH_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // scan_out is read before each rising edge, so a chain of n flops repeats scan_in n cycles later
    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain] === 1'b1;
        sent[chain][k] = next_bit(chain);
        scan_in[chain] = sent[chain][k];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length < 0) begin
        $display("chain %0d: scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
    end
    $display("SCAN %s after %0d shift cycles", failures ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
