module ceq_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [17:0] load_x,
  input  logic [17:0] load_y,
  input  logic        step,
  output logic [17:0] state_x,
  output logic [17:0] state_y,
  output logic        sign_i,
  output logic        sign_q
);

  logic x_next;
  logic y_next;

  // bit j holds element i+j of each sequence
  assign x_next = state_x[7] ^ state_x[0];
  assign y_next = state_y[10] ^ state_y[7] ^ state_y[5] ^ state_y[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_x <= 18'h00001;
      state_y <= 18'h3ffff;
    end else if (load) begin
      state_x <= load_x;
      state_y <= load_y;
    end else if (step) begin
      state_x <= {x_next, state_x[17:1]};
      state_y <= {y_next, state_y[17:1]};
    end
  end

  // q branch is the same code shifted by 131072 chips
  assign sign_i = state_x[0] ^ state_y[0];
  assign sign_q = state_x[4] ^ state_x[6] ^ state_x[15]
                ^ state_y[5] ^ state_y[6] ^ state_y[8] ^ state_y[9] ^ state_y[10]
                ^ state_y[11] ^ state_y[12] ^ state_y[13] ^ state_y[14] ^ state_y[15];

endmodule
