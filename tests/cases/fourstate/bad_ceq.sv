module ceq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [15:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic [3:0]  sym_code,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [3:0] count;

  // the valid flag has no reset and only ever holds its own value
  always_ff @(posedge clk_core) sym_valid <= sym_valid & sym_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) count <= '0;
    else count <= count + 4'd1;
  end

  assign cmd_ready = rst_core_n;
  assign sym_code = count;
  assign sym_i = '0;
  assign sym_q = '0;
  assign scan_out = '0;

endmodule
