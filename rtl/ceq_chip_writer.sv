module ceq_chip_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [16:0] sample_data,
  input  logic        sample_clear,
  input  logic        overflow,
  input  logic        code_pending,
  input  logic        test_enable,
  output logic        sample_pop,
  output logic [3:0]  cb_wr_en,
  output logic [7:0]  cb_wr_addr,
  output logic [31:0] cb_wr_data,
  output logic [15:0] wr_count,
  output logic        restart,
  output logic        acq_start,
  output logic        running
);

  localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;

  logic        marker;
  logic        odd;
  logic [15:0] frame_chip;
  logic        frame_start;
  logic        misplaced;
  logic        bad_marker;
  logic        clear_seen;
  logic        restart_now;

  // A sample that breaks the frame timing stays in the FIFO during the restart
  // cycle, so that a misplaced marker can start the next acquisition. A marker that
  // meets a pending code restarts once, also while waiting, and then starts.
  assign marker = sample_data[16];
  assign frame_start = !odd && frame_chip == 16'd0;
  assign misplaced = marker ? !frame_start || code_pending : frame_start;
  assign bad_marker = sample_valid && (running ? misplaced : marker && code_pending && !restart);
  assign restart_now = bad_marker || overflow || (sample_clear && !clear_seen);
  assign sample_pop = sample_valid && !restart_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      restart <= 1'b0;
      acq_start <= 1'b0;
      running <= 1'b0;
      odd <= 1'b0;
      frame_chip <= 16'd0;
      wr_count <= 16'd0;
      cb_wr_en <= 4'd0;
    end else begin
      clear_seen <= sample_clear;
      restart <= restart_now;
      acq_start <= sample_pop && marker && !running;
      cb_wr_en <= 4'd0;
      if (restart_now) begin
        running <= 1'b0;
        odd <= 1'b0;
        frame_chip <= 16'd0;
        wr_count <= 16'd0;
      end else begin
        wr_count <= wr_count + 16'(|cb_wr_en);
        if (sample_pop && (running || marker)) begin
          running <= 1'b1;
          odd <= !odd;
        end
        if (sample_pop && running && odd) begin
          frame_chip <= frame_chip == LAST_FRAME_CHIP ? 16'd0 : frame_chip + 16'd1;
          cb_wr_en[wr_count[1:0]] <= 1'b1;
        end
      end
    end
  end

  // word packing
  logic [15:0] even_sample;
  logic        pack_clk;

  ceq_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (sample_pop),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!odd) begin
      even_sample <= sample_data[15:0];
    end
    if (running && odd) begin
      cb_wr_addr <= wr_count[9:2];
      cb_wr_data <= {even_sample, sample_data[15:0]};
    end
  end

endmodule
