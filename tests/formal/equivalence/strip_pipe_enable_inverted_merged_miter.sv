// Tile against its mutant whose pipe gate enable has the reset term inverted, from any state in which
// the copies agree
module strip_pipe_enable_inverted_merged_miter (
`include "tile_inputs.svh"
);

`include "tile_ports.svh"
  logic next_equal_outside;
  logic gate_enable;
  logic mutant_gate_enable;

  product copies (
`include "tile_connections.svh"
    .next_equal_outside(next_equal_outside),
    .original_gate_enable(gate_enable),
    .mutant_pipe_gate_gate_enable(mutant_gate_enable)
  );

  // As pipe_gate_merged, except that the mutant's gate can also close, inside a reset of a masked and
  // idle tile. Both gates must be open for a pipe register to take the same next state.
  always @* begin
    if (gate_enable && mutant_gate_enable) begin
      assert (next_equal);
    end
    assert (next_equal_outside);
    assert (registers_equal);
    assert (outputs_equal);
  end

endmodule
