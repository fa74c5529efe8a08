// Reciprocal against its mutant with bit 2 of the remainder into step 3 stuck at 1
module reciprocal_remainder_miter (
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

  // The remainders and quotients of a start state need not belong to any mantissa, so the outputs are
  // compared once five clocks have filled the pipe. In the tile the pipe clock runs from a pair's
  // issue to its crossing, so a valid pair always meets a filled pipe.
  reg [2:0] filled = 3'd0;

  always @(posedge clk) begin
    if (filled != 3'd5) begin
      filled <= filled + 3'd1;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (initial_equal);
    end
    assert (filled <= 3'd5);
    assert (registers_equal);
    assert (next_equal);
    if (filled == 3'd5) begin
      assert (original_reciprocal == mutant_reciprocal);
    end
  end

endmodule
