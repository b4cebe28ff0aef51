module ceq #(
  parameter int LANES = 4
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis, which also connects scan_in
  assign scan_out = 8'd0;

  logic core_rst_n;

  ceq_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  // sample path
  logic        sample_valid;
  logic [16:0] sample_data;
  logic        sample_clear;
  logic        sample_pop;

  ceq_sample_fifo u_fifo (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_frame    (smp_frame),
    .sample_pop   (sample_pop),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_clear (sample_clear)
  );

  logic [3:0]  cb_wr_en;
  logic [7:0]  cb_wr_addr;
  logic [31:0] cb_wr_data;
  logic [15:0] wr_count;
  logic        restart;
  logic        acq_start;
  logic        running;
  logic        overflow;
  logic        code_pending;

  ceq_chip_writer u_writer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_clear (sample_clear),
    .overflow     (overflow),
    .code_pending (code_pending),
    .test_enable  (scan_en),
    .sample_pop   (sample_pop),
    .cb_wr_en     (cb_wr_en),
    .cb_wr_addr   (cb_wr_addr),
    .cb_wr_data   (cb_wr_data),
    .wr_count     (wr_count),
    .restart      (restart),
    .acq_start    (acq_start),
    .running      (running)
  );

  // configuration
  logic [17:0] scr_x_init;
  logic [14:0] code_enable;
  logic [59:0] code_ovsf;
  logic [3:0]  finger_shift;
  logic [3:0]  mu;
  logic [3:0]  rake_shift;
  logic [3:0]  eq_shift;
  logic [6:0]  spread_on;
  logic [6:0]  spread_off;
  logic [4:0]  geom_on;
  logic [4:0]  geom_off;
  logic [15:0] conv_thr;
  logic [15:0] restart_thr;
  logic [1:0]  forced_mode;

  // chip buffer
  logic [3:0]   cb_rd_en;
  logic [31:0]  cb_rd_addr;
  logic [127:0] cb_rd_data;

  ceq_sram_256x32 u_cb0 (
    .clk_write   (clk_core),
    .write_en    (cb_wr_en[0]),
    .write_addr  (cb_wr_addr),
    .write_data  (cb_wr_data),
    .clk_read    (clk_core),
    .read_en     (cb_rd_en[0]),
    .read_addr   (cb_rd_addr[7:0]),
    .test_enable (scan_en),
    .read_data   (cb_rd_data[31:0])
  );

  ceq_sram_256x32 u_cb1 (
    .clk_write   (clk_core),
    .write_en    (cb_wr_en[1]),
    .write_addr  (cb_wr_addr),
    .write_data  (cb_wr_data),
    .clk_read    (clk_core),
    .read_en     (cb_rd_en[1]),
    .read_addr   (cb_rd_addr[15:8]),
    .test_enable (scan_en),
    .read_data   (cb_rd_data[63:32])
  );

  ceq_sram_256x32 u_cb2 (
    .clk_write   (clk_core),
    .write_en    (cb_wr_en[2]),
    .write_addr  (cb_wr_addr),
    .write_data  (cb_wr_data),
    .clk_read    (clk_core),
    .read_en     (cb_rd_en[2]),
    .read_addr   (cb_rd_addr[23:16]),
    .test_enable (scan_en),
    .read_data   (cb_rd_data[95:64])
  );

  ceq_sram_256x32 u_cb3 (
    .clk_write   (clk_core),
    .write_en    (cb_wr_en[3]),
    .write_addr  (cb_wr_addr),
    .write_data  (cb_wr_data),
    .clk_read    (clk_core),
    .read_en     (cb_rd_en[3]),
    .read_addr   (cb_rd_addr[31:24]),
    .test_enable (scan_en),
    .read_data   (cb_rd_data[127:96])
  );

  // searcher and delay profile
  logic        sr_req;
  logic [9:0]  sr_index;
  logic        sr_gnt;
  logic        dp_wr_en;
  logic [7:0]  dp_wr_addr;
  logic [31:0] dp_wr_data;
  logic        dp_rd_en;
  logic [7:0]  dp_rd_addr;
  logic [31:0] dp_rd_data;
  logic        tl_req;
  logic [7:0]  tl_addr;
  logic [31:0] tl_data0;
  logic [31:0] tl_data1;
  logic        tl_gnt;
  logic        acquired;
  logic [6:0]  origin;
  logic        dec_valid;
  logic        dec_mode;
  logic        dec_taken;
  logic        rake_sel;
  logic        eq_sel;
  logic [6:0]  status_spread;
  logic [4:0]  status_geometry;
  logic [2:0]  status_fingers;
  logic [6:0]  status_peak;

  ceq_searcher u_searcher (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .acq_start    (acq_start),
    .running      (running),
    .wr_count     (wr_count),
    .scr_x_init   (scr_x_init),
    .finger_shift (finger_shift),
    .spread_on    (spread_on),
    .spread_off   (spread_off),
    .geom_on      (geom_on),
    .geom_off     (geom_off),
    .forced_mode  (forced_mode),
    .sr_gnt       (sr_gnt),
    .cb_rd_data   (cb_rd_data),
    .dp_rd_data   (dp_rd_data),
    .tl_gnt       (tl_gnt),
    .rake_sel     (rake_sel),
    .eq_sel       (eq_sel),
    .dec_taken    (dec_taken),
    .sr_req       (sr_req),
    .sr_index     (sr_index),
    .dp_wr_en     (dp_wr_en),
    .dp_wr_addr   (dp_wr_addr),
    .dp_wr_data   (dp_wr_data),
    .dp_rd_en     (dp_rd_en),
    .dp_rd_addr   (dp_rd_addr),
    .tl_req       (tl_req),
    .tl_addr      (tl_addr),
    .tl_data0     (tl_data0),
    .tl_data1     (tl_data1),
    .acquired     (acquired),
    .origin       (origin),
    .dec_valid    (dec_valid),
    .dec_mode     (dec_mode),
    .status_spread   (status_spread),
    .status_geometry (status_geometry),
    .status_fingers  (status_fingers),
    .status_peak     (status_peak)
  );

  ceq_sram_256x32 u_dp (
    .clk_write   (clk_core),
    .write_en    (dp_wr_en),
    .write_addr  (dp_wr_addr),
    .write_data  (dp_wr_data),
    .clk_read    (clk_core),
    .read_en     (dp_rd_en),
    .read_addr   (dp_rd_addr),
    .test_enable (scan_en),
    .read_data   (dp_rd_data)
  );

  // chip filter and tap memories
  logic        tm_rd_en;
  logic [7:0]  tm_rd_addr;
  logic [31:0] tm0_rd_data;
  logic [31:0] tm1_rd_data;
  logic        tm0_wr_en;
  logic [7:0]  tm0_wr_addr;
  logic [31:0] tm0_wr_data;
  logic        tm1_wr_en;
  logic [7:0]  tm1_wr_addr;
  logic [31:0] tm1_wr_data;
  logic        chip_valid;
  logic [15:0] chip_i;
  logic [15:0] chip_q;
  logic        chip_s_i;
  logic        chip_s_q;
  logic [15:0] chip_index;
  logic        chip_mode;
  logic        chip_slot_start;
  logic        mode;
  logic        converged;
  logic [15:0] slot_error;
  logic        room;

  ceq_fir #(
    .LANES (LANES)
  ) u_fir (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .scan_en         (scan_en),
    .wr_count        (wr_count),
    .running         (running),
    .acquired        (acquired),
    .origin          (origin),
    .dec_valid       (dec_valid),
    .dec_mode        (dec_mode),
    .sr_req          (sr_req),
    .sr_index        (sr_index),
    .cb_rd_data      (cb_rd_data),
    .tm0_rd_data     (tm0_rd_data),
    .tm1_rd_data     (tm1_rd_data),
    .tl_req          (tl_req),
    .tl_addr         (tl_addr),
    .tl_data0        (tl_data0),
    .tl_data1        (tl_data1),
    .mu              (mu),
    .conv_thr        (conv_thr),
    .restart_thr     (restart_thr),
    .scr_x_init      (scr_x_init),
    .out_room        (room),
    .dec_taken       (dec_taken),
    .rake_sel        (rake_sel),
    .eq_sel          (eq_sel),
    .sr_gnt          (sr_gnt),
    .cb_rd_en        (cb_rd_en),
    .cb_rd_addr      (cb_rd_addr),
    .tm_rd_en        (tm_rd_en),
    .tm_rd_addr      (tm_rd_addr),
    .tm0_wr_en       (tm0_wr_en),
    .tm0_wr_addr     (tm0_wr_addr),
    .tm0_wr_data     (tm0_wr_data),
    .tm1_wr_en       (tm1_wr_en),
    .tm1_wr_addr     (tm1_wr_addr),
    .tm1_wr_data     (tm1_wr_data),
    .tl_gnt          (tl_gnt),
    .chip_valid      (chip_valid),
    .chip_i          (chip_i),
    .chip_q          (chip_q),
    .chip_s_i        (chip_s_i),
    .chip_s_q        (chip_s_q),
    .chip_index      (chip_index),
    .chip_mode       (chip_mode),
    .chip_slot_start (chip_slot_start),
    .overflow        (overflow),
    .mode            (mode),
    .converged       (converged),
    .slot_error      (slot_error)
  );

  ceq_sram_256x32 u_tm0 (
    .clk_write   (clk_core),
    .write_en    (tm0_wr_en),
    .write_addr  (tm0_wr_addr),
    .write_data  (tm0_wr_data),
    .clk_read    (clk_core),
    .read_en     (tm_rd_en),
    .read_addr   (tm_rd_addr),
    .test_enable (scan_en),
    .read_data   (tm0_rd_data)
  );

  ceq_sram_256x32 u_tm1 (
    .clk_write   (clk_core),
    .write_en    (tm1_wr_en),
    .write_addr  (tm1_wr_addr),
    .write_data  (tm1_wr_data),
    .clk_read    (clk_core),
    .read_en     (tm_rd_en),
    .read_addr   (tm_rd_addr),
    .test_enable (scan_en),
    .read_data   (tm1_rd_data)
  );

  // despreader and output
  logic        desp_valid;
  logic [20:0] desp_i;
  logic [20:0] desp_q;
  logic [3:0]  desp_code;
  logic [3:0]  desp_shift;
  logic [14:0] active_code_enable;
  logic        status_valid;
  logic [15:0] status_data;
  logic        status_taken;

  ceq_despreader u_despreader (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .restart            (restart),
    .chip_valid         (chip_valid),
    .chip_i             (chip_i),
    .chip_q             (chip_q),
    .chip_s_i           (chip_s_i),
    .chip_s_q           (chip_s_q),
    .chip_index         (chip_index),
    .chip_mode          (chip_mode),
    .chip_slot_start    (chip_slot_start),
    .code_enable        (code_enable),
    .code_ovsf          (code_ovsf),
    .rake_shift         (rake_shift),
    .eq_shift           (eq_shift),
    .test_enable        (scan_en),
    .sym_valid          (desp_valid),
    .sym_i              (desp_i),
    .sym_q              (desp_q),
    .sym_code           (desp_code),
    .sym_shift          (desp_shift),
    .active_code_enable (active_code_enable)
  );

  ceq_output u_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sym_in_valid (desp_valid),
    .sym_in_i     (desp_i),
    .sym_in_q     (desp_q),
    .sym_in_code  (desp_code),
    .sym_in_shift (desp_shift),
    .status_valid (status_valid),
    .status_data  (status_data),
    .sym_ready    (sym_ready),
    .test_enable  (scan_en),
    .room         (room),
    .status_taken (status_taken),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_code     (sym_code),
    .sym_valid    (sym_valid)
  );

  // command unit
  ceq_command u_command (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cmd_data           (cmd_data),
    .cmd_valid          (cmd_valid),
    .acq_start          (acq_start),
    .restart            (restart),
    .origin             (origin),
    .acquired           (acquired),
    .converged          (converged),
    .mode               (mode),
    .status_spread      (status_spread),
    .status_geometry    (status_geometry),
    .status_fingers     (status_fingers),
    .status_peak        (status_peak),
    .slot_error         (slot_error),
    .active_code_enable (active_code_enable),
    .status_taken       (status_taken),
    .test_enable        (scan_en),
    .cmd_ready          (cmd_ready),
    .scr_x_init         (scr_x_init),
    .code_enable        (code_enable),
    .code_ovsf          (code_ovsf),
    .finger_shift       (finger_shift),
    .mu                 (mu),
    .rake_shift         (rake_shift),
    .eq_shift           (eq_shift),
    .spread_on          (spread_on),
    .spread_off         (spread_off),
    .geom_on            (geom_on),
    .geom_off           (geom_off),
    .conv_thr           (conv_thr),
    .restart_thr        (restart_thr),
    .forced_mode        (forced_mode),
    .code_pending       (code_pending),
    .status_valid       (status_valid),
    .status_data        (status_data)
  );

endmodule
