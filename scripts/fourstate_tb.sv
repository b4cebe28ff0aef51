`timescale 1ns/1ps

module ceq_fourstate_tb;

  localparam real CORE_HALF = 6.51;
  localparam real SAMPLE_HALF = 65.1;
  localparam int RUN_CYCLES = 3000;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  wire cmd_ready;
  wire [7:0] sym_i;
  wire [7:0] sym_q;
  wire [3:0] sym_code;
  wire sym_valid;
  wire [7:0] scan_out;

  // with no samples and no commands, nothing crosses between the clocks
  ceq dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  // the sample clock starts out of phase with the core clock
  initial begin
    #3.7;
    forever #(SAMPLE_HALF) clk_smp = ~clk_smp;
  end

  string phase = "start";
  int unknown = 0;
  bit checking = 1'b0;

  task automatic look(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("unknown: %s = %b at %t, %s", name, value, $realtime, phase);
    end
  endtask

  // scan_out is left out: in functional mode it carries the last flop of each
  // chain, which may hold any value after reset, and nothing reads it there
  always @(negedge clk_core) begin
    if (checking) begin
      look("cmd_ready", 16'(cmd_ready));
      look("sym_valid", 16'(sym_valid));
      look("sym_code", 16'(sym_code));
      look("sym_i", 16'(sym_i));
      look("sym_q", 16'(sym_q));
    end
  end

  // both resets low for three sample periods, released apart, then a quiet run
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (2) @(posedge clk_core);
    phase = "in reset";
    checking = 1'b1;
    repeat (3) @(posedge clk_smp);
    #2.0;
    rst_core_n = 1'b1;
    phase = "after reset";
    @(posedge clk_smp);
    #5.0;
    rst_smp_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    if (unknown) $display("FOURSTATE FAIL: %0d unknown output samples", unknown);
    else $display("FOURSTATE PASS: every output known in reset and for %0d cycles after it", RUN_CYCLES);
    $finish;
  end

endmodule
