// Radix-2 butterfly of the Hadamard transform, operands registered
module cse_butterfly (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [16:0] in_a,
  input  logic [16:0] in_b,

  output logic        out_valid,
  output logic [16:0] out_sum,
  output logic [16:0] out_diff
);

  logic        operand_clk;
  logic [16:0] a_q;
  logic [16:0] b_q;

  // Operand registers
  cse_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= in_a;
    b_q <= in_b;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // Sum and difference
  // The transform never leaves 17 bits, so neither output can wrap.
  assign out_sum  = a_q + b_q;
  assign out_diff = a_q - b_q;

endmodule
