module ceq_search_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               shift,
  input  logic [31:0]        word,
  input  logic               pilot_i,
  input  logic               pilot_q,
  input  logic               pilot_valid,
  input  logic               pilot_first,
  input  logic [3:0]         select,
  output logic signed [16:0] sum_i,
  output logic signed [16:0] sum_q
);

  logic        pending;
  logic [31:0] newest;
  logic [7:0]  chip_valid;
  logic [7:0]  chip_first;
  logic [7:0]  chip_swap;
  logic [7:0]  chip_negate_i;
  logic [7:0]  chip_negate_q;

  logic signed [16:0] accumulator_i [16];
  logic signed [16:0] accumulator_q [16];

  // pilot chips of the last eight words, newest in bit 0, as x times conj(q) uses them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      chip_valid <= '0;
    end else begin
      pending <= shift;
      if (clear) begin
        chip_valid <= '0;
      end else if (shift) begin
        chip_valid <= {chip_valid[6:0], pilot_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      newest <= word;
      chip_first <= {chip_first[6:0], pilot_first};
      chip_swap <= {chip_swap[6:0], pilot_i ~^ pilot_q};
      chip_negate_i <= {chip_negate_i[6:0], pilot_i};
      chip_negate_q <= {chip_negate_q[6:0], ~pilot_q};
    end
  end

  // word j meets pilot chip j - p in correlator pair p, even sample first
  for (genvar k = 0; k < 16; k++) begin : g_lane
    localparam int Pair = k / 2;
    localparam int Low = (k % 2 == 0) ? 16 : 0;

    logic [7:0]         sample_i;
    logic [7:0]         sample_q;
    logic [7:0]         operand_i;
    logic [7:0]         operand_q;
    logic signed [16:0] base_i;
    logic signed [16:0] base_q;

    assign sample_i = newest[Low+8 +: 8];
    assign sample_q = newest[Low +: 8];

    // swap for q = +-j, then negate per part
    assign operand_i = (chip_swap[Pair] ? sample_q : sample_i) ^ {8{chip_negate_i[Pair]}};
    assign operand_q = (chip_swap[Pair] ? sample_i : sample_q) ^ {8{chip_negate_q[Pair]}};

    assign base_i = chip_first[Pair] ? '0 : accumulator_i[k];
    assign base_q = chip_first[Pair] ? '0 : accumulator_q[k];

    // the spare low bit carries the +1 of the two's complement negation
    always_ff @(posedge clk) begin
      if (pending && chip_valid[Pair]) begin
        accumulator_i[k] <= 17'(({base_i, 1'b1} + {{9{operand_i[7]}}, operand_i, chip_negate_i[Pair]}) >> 1);
        accumulator_q[k] <= 17'(({base_q, 1'b1} + {{9{operand_q[7]}}, operand_q, chip_negate_q[Pair]}) >> 1);
      end
    end
  end

  assign sum_i = accumulator_i[select];
  assign sum_q = accumulator_q[select];

endmodule
