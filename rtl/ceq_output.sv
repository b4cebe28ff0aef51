module ceq_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_in_valid,
  input  logic [20:0] sym_in_i,
  input  logic [20:0] sym_in_q,
  input  logic [3:0]  sym_in_code,
  input  logic [3:0]  sym_in_shift,
  input  logic        status_valid,
  input  logic [15:0] status_data,
  input  logic        sym_ready,
  input  logic        test_enable,
  output logic        room,
  output logic        status_taken,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic [3:0]  sym_code,
  output logic        sym_valid
);

  // scaling
  function automatic logic [7:0] scale(input logic [20:0] value, input logic [3:0] shift);
    logic [20:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted[20:7] == {14{shifted[20]}}) begin
      return shifted[7:0];
    end
    return shifted[20] ? 8'h80 : 8'h7f;
  endfunction

  // symbol queue
  logic [19:0] queue [16];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        skid_valid;
  logic        offer_symbol;
  logic        offer_status;
  logic        pop_symbol;
  logic        pop_status;

  // the skid register decides the pop, so that sym_ready reaches only the port registers
  assign offer_symbol = count != 5'd0;
  assign offer_status = !offer_symbol && status_valid && !status_taken;
  assign pop_symbol = !skid_valid && offer_symbol;
  assign pop_status = !skid_valid && offer_status;
  assign count_next = count + 5'(sym_in_valid) - 5'(pop_symbol);

  // each entry is clocked only when a symbol is written to it
  for (genvar entry = 0; entry < 16; entry++) begin : g_queue
    logic        entry_clk;
    logic [19:0] word;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sym_in_valid && write_ptr == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {sym_in_code, scale(sym_in_i, sym_in_shift), scale(sym_in_q, sym_in_shift)};
    end

    assign queue[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
      room <= 1'b1;
      status_taken <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(sym_in_valid);
      read_ptr <= read_ptr + 4'(pop_symbol);
      count <= count_next;
      room <= count_next <= 5'd1;
      status_taken <= pop_status;
    end
  end

  // port and skid registers
  logic        next_valid;
  logic [19:0] next_word;
  logic [19:0] skid_word;
  logic        take;

  assign next_valid = pop_symbol || pop_status;
  assign next_word = offer_symbol ? queue[read_ptr] : {4'hf, status_data};
  assign take = !sym_valid || sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      sym_valid <= skid_valid || next_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {sym_code, sym_i, sym_q} <= '0;
    end else if (take && skid_valid) begin
      {sym_code, sym_i, sym_q} <= skid_word;
    end else if (take && next_valid) begin
      {sym_code, sym_i, sym_q} <= next_word;
    end
  end

  logic skid_clk;

  ceq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!take && next_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= next_word;
  end

endmodule
