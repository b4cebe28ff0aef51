// clock gating checks, bound into the cell models so that they hold on the rtl and on
// netlists alike; they reach inside the design, so they run beside the testbench and not in it

// an sram port is clocked only in the cycles that access it and in the cycle after the
// last of them, whose edge deselects the port. A port whose clock stops with the chip
// select latched low keeps its row selected; for port 1 that is the row's read word line,
// and a write of port 0 into that row is flagged (design review V3).
module ceq_sram_clock_check (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [7:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [7:0] addr1
);

  realtime period;
  realtime last_write_edge;
  logic    last_write_select;
  logic    started;
  realtime last_read_edge;
  logic    last_read_select;
  logic    read_started;
  logic    write_latched;
  logic [6:0] write_row;
  logic [6:0] held_row;

  initial begin
    period = 13.02;
    void'($value$plusargs("period_ns=%f", period));
    started = 1'b0;
    read_started = 1'b0;
    last_read_select = 1'b1;
    write_latched = 1'b0;
  end

  always @(posedge clk0) begin
    if (clk0 === 1'b1 && !$isunknown(csb0) && ceq_tb.dut.scan_en === 1'b0) begin
      if (started && last_write_select === 1'b0 && $realtime - last_write_edge > 1.5 * period) begin
        $error("%m: the write clock stopped after the write at %0t, with no edge to deselect", last_write_edge);
      end
      if (csb0 && !(started && last_write_select === 1'b0 && $realtime - last_write_edge < 1.5 * period)) begin
        $error("%m: write clock edge at %0t with no write in this cycle or the last", $realtime);
      end
      started = 1'b1;
      last_write_edge = $realtime;
      last_write_select = csb0;
    end
    write_latched = clk0 === 1'b1 && csb0 === 1'b0 && web0 === 1'b0;
    write_row = addr0[7:1];
  end

  always @(posedge clk1) begin
    if (clk1 === 1'b1 && !$isunknown(csb1) && ceq_tb.dut.scan_en === 1'b0) begin
      if (read_started && last_read_select === 1'b0 && $realtime - last_read_edge > 1.5 * period) begin
        $error("%m: the read clock stopped after the read at %0t, with no edge to deselect", last_read_edge);
      end
      if (csb1 && !(read_started && last_read_select === 1'b0 && $realtime - last_read_edge < 1.5 * period)) begin
        $error("%m: read clock edge at %0t with no read in this cycle or the last", $realtime);
      end
      read_started = 1'b1;
    end
    last_read_edge = $realtime;
    last_read_select = csb1;
    held_row = addr1[7:1];
  end

  // the write takes the array while clk0 is low; by then a read clock edge of the same
  // cycle has been seen, so a row latched more than half a cycle ago is a held one
  always @(negedge clk0) begin
    if (write_latched && ceq_tb.dut.scan_en === 1'b0 && last_read_select === 1'b0
        && $realtime - last_read_edge > 0.75 * period && write_row == held_row) begin
      $error("%m: port 0 writes row %0d at %0t, which port 1 holds selected since its read at %0t",
             write_row, $realtime, last_read_edge);
    end
  end

endmodule

// every gated clock rises with clk_core
module ceq_gate_clock_check (
  input logic CLK,
  input logic GCLK
);

  always @(posedge GCLK) begin
    if (GCLK === 1'b1 && ceq_tb.clk_core !== 1'b1) begin
      $error("%m: gated clock rose at %0t while clk_core was low", $realtime);
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 ceq_sram_clock_check u_clock_check (.*);
bind sky130_fd_sc_hd__sdlclkp_4 ceq_gate_clock_check u_clock_check (.*);
