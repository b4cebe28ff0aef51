module ceq_tb;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_smp;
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

  initial begin
    clk_core = 0;
    clk_smp = 0;
    rst_core_n = 0;
    rst_smp_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 8'h5a;
    #100 scan_en = 1;
  end

  always @(posedge clk_core) begin
    if (scan_out != 0) $display("scan_out %h", scan_out);
  end

endmodule
