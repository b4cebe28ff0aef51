// clock gating checks, bound into the cell models so that they hold on the rtl and on
// netlists alike; they reach inside the design, so they run beside the testbench and not in it

// an sram port is clocked only in the cycles that access it. The write clock runs one
// cycle past each write and then stops, and the read clock runs only for reads.
module ceq_sram_clock_check (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  realtime period;
  realtime last_write_edge;
  logic    last_write_select;
  logic    started;

  initial begin
    period = 13.02;
    void'($value$plusargs("period_ns=%f", period));
    started = 1'b0;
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
  end

  always @(posedge clk1) begin
    if (clk1 === 1'b1 && csb1 === 1'b1 && ceq_tb.dut.scan_en === 1'b0) begin
      $error("%m: read clock edge at %0t with no read", $realtime);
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
