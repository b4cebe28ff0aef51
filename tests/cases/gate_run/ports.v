module ceq (clk_core,
    clk_smp,
    cmd_ready,
    cmd_valid,
    rst_core_n,
    rst_smp_n,
    scan_en,
    scan_clk,
    smp_frame,
    smp_valid,
    sym_ready,
    sym_valid,
    cmd_data,
    scan_in,
    scan_out,
    smp_i,
    smp_q,
    sym_code,
    sym_i,
    sym_q);
 input clk_core;
 input clk_smp;
 output cmd_ready;
 input cmd_valid;
 input rst_core_n;
 input rst_smp_n;
 input scan_en;
 input scan_clk;
 input smp_frame;
 input smp_valid;
 input sym_ready;
 output sym_valid;
 input [15:0] cmd_data;
 input [7:0] scan_in;
 output [3:0] scan_out;
 input [7:0] smp_i;
 input [7:0] smp_q;
 output [3:0] sym_code;
 output [7:0] sym_i;
 output [7:0] sym_q;

endmodule
