module ceq_search_energy (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] value_i,
  input  logic [15:0] value_q,
  output logic [29:0] energy
);

  logic        negative_i;
  logic        negative_q;
  logic [14:0] ones_i;
  logic [14:0] ones_q;
  logic [29:0] row [18];
  logic [29:0] level1 [12];
  logic [29:0] level2 [8];
  logic [29:0] level3 [6];
  logic [29:0] level4 [4];
  logic [29:0] level5 [3];
  logic [29:0] partial_sum;
  logic [29:1] partial_carry;

  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // each part is kept as its ones' complement, so a^2 = u^2 + negative * (2u + 1)
  always_ff @(posedge clk) begin
    if (load) begin
      negative_i <= value_i[15];
      negative_q <= value_q[15];
      ones_i <= value_i[14:0] ^ {15{value_i[15]}};
      ones_q <= value_q[14:0] ^ {15{value_q[15]}};
    end
  end

  // folded squarer rows: rows j and j + 8 never overlap
  always_comb begin
    for (int r = 0; r < 18; r++) begin
      row[r] = '0;
    end
    for (int j = 0; j < 15; j++) begin
      row[j % 8] = row[j % 8]
                 | ({30{ones_i[j]}} & ((30'(ones_i >> (j + 1)) << (2 * j + 2)) | (30'd1 << (2 * j))));
      row[9 + j % 8] = row[9 + j % 8]
                     | ({30{ones_q[j]}} & ((30'(ones_q >> (j + 1)) << (2 * j + 2)) | (30'd1 << (2 * j))));
    end
    row[8] = {30{negative_i}} & 30'({ones_i, 1'b1});
    row[17] = {30{negative_q}} & 30'({ones_q, 1'b1});
  end

  // carry-save tree, 18 rows down to 2
  always_comb begin
    for (int t = 0; t < 6; t++) begin
      {level1[2*t], level1[2*t+1]} = compress(row[3*t], row[3*t+1], row[3*t+2]);
    end
    for (int t = 0; t < 4; t++) begin
      {level2[2*t], level2[2*t+1]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2]);
    end
    for (int t = 0; t < 2; t++) begin
      {level3[2*t], level3[2*t+1]} = compress(level2[3*t], level2[3*t+1], level2[3*t+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int t = 0; t < 2; t++) begin
      {level4[2*t], level4[2*t+1]} = compress(level3[3*t], level3[3*t+1], level3[3*t+2]);
    end
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // the carry row of the last compressor is stored without its constant low bit
  always_ff @(posedge clk) begin
    partial_sum <= level5[0] ^ level5[1] ^ level5[2];
    partial_carry <= 29'((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2]));
  end

  // final adder
  always_ff @(posedge clk) begin
    energy <= partial_sum + {partial_carry, 1'b0};
  end

endmodule
