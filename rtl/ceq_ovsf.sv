module ceq_ovsf (
  input  logic [3:0] code,
  input  logic [3:0] chip,
  output logic       sign
);

  assign sign = ^({code[0], code[1], code[2], code[3]} & chip);

endmodule
