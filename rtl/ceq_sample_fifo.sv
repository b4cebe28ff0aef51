module ceq_sample_fifo (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic        sample_pop,
  output logic        sample_valid,
  output logic [16:0] sample_data,
  output logic        sample_clear
);

  // write side, held in reset by either reset pin
  logic        write_rst_n;
  logic [3:0]  write_ptr;
  logic [3:0]  write_ptr_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_smp;
  logic [16:0] words [8];
  logic        full;
  logic        push;

  ceq_reset_sync u_write_reset (
    .clk         (clk_smp),
    .async_rst_n (rst_smp_n & rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (write_rst_n)
  );

  ceq_sync #(.WIDTH(4)) u_read_sync (
    .clk   (clk_smp),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign push = smp_valid && !full;
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge clk_smp or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (push) begin
      words[write_ptr[2:0]] <= {smp_frame, smp_i, smp_q};
    end
  end

  // sample reset caught in the core domain
  // A reset sync on clk_core holds even a short rst_smp_n pulse for two core edges,
  // and the second synchronizer makes sample_clear an ordinary core signal.
  logic smp_alive;

  ceq_reset_sync u_smp_catch (
    .clk         (clk_core),
    .async_rst_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .rst_n       (smp_alive)
  );

  ceq_sync #(.WIDTH(1)) u_clear_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~smp_alive),
    .q     (sample_clear)
  );

  // read side
  // The write pointer takes one register more than sample_clear, so a pointer that a
  // sample reset moves in one jump is never used before sample_clear blocks reads.
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_core;
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;

  ceq_sync #(.WIDTH(4)) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_core <= 4'd0;
      read_ptr <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      write_gray_core <= write_gray_sync;
      if (sample_clear) begin
        read_ptr <= 4'd0;
        read_gray <= 4'd0;
      end else if (sample_pop) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  assign sample_valid = write_gray_core != read_gray && !sample_clear;
  assign sample_data = words[read_ptr[2:0]];

endmodule
