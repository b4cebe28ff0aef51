module ceq_product_csa #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 8,
  parameter int WIDTH = 28,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                    clk,
  input  logic [1:0][A_WIDTH-1:0] a,
  input  logic [1:0][B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  // one cycle after a and b, sum + carry = a[0] * b[0] +/- a[1] * b[1], modulo 2**WIDTH

  localparam int ROWS = 2 * B_WIDTH + 1;

  function automatic bit negative(int product, int index);
    return (index == B_WIDTH - 1) ^ (product == 1 && SUBTRACT);
  endfunction

  // a negated row is its complement plus one at its own weight
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < 2; product++) begin
      for (int index = 0; index < B_WIDTH; index++) begin
        if (negative(product, index)) begin
          total = total + (WIDTH'(1) << index);
        end
      end
    end
    return total;
  endfunction

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset();
  localparam int LEVELS = level_count();

  // the bits of each row that can be set, through the same reduction as the logic below
  function automatic logic [1:0][WIDTH-1:0] live_bits();
    logic [WIDTH-1:0] live [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    int count;
    int groups;
    for (int index = 0; index < ROWS - 1; index++) begin
      live[index] = {WIDTH{1'b1}} << (index % B_WIDTH);
    end
    live[ROWS-1] = OFFSET;
    next = live;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        x = live[3*group];
        y = live[3*group+1];
        z = live[3*group+2];
        next[2*group] = x | y | z;
        next[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int index = 3 * groups; index < count; index++) begin
        next[index-groups] = live[index];
      end
      count = count - groups;
      live = next;
    end
    return {live[1], live[0]};
  endfunction

  localparam logic [1:0][WIDTH-1:0] LIVE = live_bits();

  logic [WIDTH-1:0] rows [ROWS];

  // partial products
  always_comb begin
    for (int product = 0; product < 2; product++) begin
      for (int index = 0; index < B_WIDTH; index++) begin
        rows[product * B_WIDTH + index] = ((WIDTH'(signed'(a[product])) & {WIDTH{b[product][index]}})
                                          ^ {WIDTH{negative(product, index)}}) << index;
      end
    end
    rows[ROWS-1] = OFFSET;
  end

  // 3:2 reduction, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] row [COUNT];
    if (level == 0) begin : g_first
      assign row = rows;
    end else begin : g_next
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end
      for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  // partial-product register, without the bits that are always zero
  logic [WIDTH-1:0] sum_d;
  logic [WIDTH-1:0] carry_d;

  assign sum_d = g_level[LEVELS].row[0];
  assign carry_d = g_level[LEVELS].row[1];

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (LIVE[0][index]) begin : g_sum
      always_ff @(posedge clk) begin
        sum[index] <= sum_d[index];
      end
    end else begin : g_sum_zero
      assign sum[index] = 1'b0;
    end
    if (LIVE[1][index]) begin : g_carry
      always_ff @(posedge clk) begin
        carry[index] <= carry_d[index];
      end
    end else begin : g_carry_zero
      assign carry[index] = 1'b0;
    end
  end

  assert property (@(posedge clk) ((sum_d & ~LIVE[0]) | (carry_d & ~LIVE[1])) == '0);

endmodule
