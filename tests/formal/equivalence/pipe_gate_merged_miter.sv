// Tile against a mutant that holds the pipe clock gate open, from any state in which the copies agree
module pipe_gate_merged_miter (
`include "tile_inputs.svh"
);

`include "tile_ports.svh"
  logic next_equal_outside;
  logic gate_enable;

  product copies (
`include "tile_connections.svh"
    .next_equal_outside(next_equal_outside),
    .original_gate_enable(gate_enable)
  );

  // Every register is merged here, the pipe's included. With the original's gate open, both copies take
  // the same next state, so equal pipe registers of the depths below d give equal registers of depth d
  // one cycle later, since a register reads no register of its own or a greater depth. Registers
  // outside the pipe's data take the same next state with the gate open or closed, and the outputs are
  // equal. A start state of two equal copies is such a state, so this also serves as the base case of
  // the pipe_gate proof.
  always @* begin
    if (gate_enable) begin
      assert (next_equal);
    end
    assert (next_equal_outside);
    assert (registers_equal);
    assert (outputs_equal);
  end

endmodule
