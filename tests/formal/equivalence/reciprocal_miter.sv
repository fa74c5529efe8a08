// Reciprocal against a mutant of the divisor in one comparison of step 3
module reciprocal_miter (
  input logic        clk,
  input logic [10:0] mantissa
);

  logic [11:0] original_reciprocal;
  logic [11:0] mutant_reciprocal;
  logic        initial_equal;
  logic        registers_equal;
  logic        next_equal;

  product copies (
    .clk(clk),
    .mantissa(mantissa),
    .original_reciprocal(original_reciprocal),
    .mutant_reciprocal(mutant_reciprocal),
    .initial_equal(initial_equal),
    .registers_equal(registers_equal),
    .next_equal(next_equal)
  );

  always @* begin
    if ($initstate) begin
      assume (initial_equal);
    end
    assert (registers_equal);
    assert (next_equal);
    assert (original_reciprocal == mutant_reciprocal);
  end

endmodule
