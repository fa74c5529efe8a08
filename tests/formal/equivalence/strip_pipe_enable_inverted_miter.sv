// Tile against its mutant whose pipe gate enable has the reset term inverted
module strip_pipe_enable_inverted_miter (
`include "tile_inputs.svh"
);

`include "product.vh"
`include "tile_ports.svh"
  logic [DEPTHS-1:0] depth_equal;
  logic [DEPTHS-1:0] depth_valid;
  logic              gate_enable;
  logic              mutant_gate_enable;

  product copies (
`include "tile_connections.svh"
    .depth_equal(depth_equal),
    .depth_valid(depth_valid),
    .original_gate_enable(gate_enable),
    .mutant_pipe_gate_gate_enable(mutant_gate_enable)
  );

  // The pipe_gate invariants with a run of cycles in which both gates are open. The mutant's gate is
  // open outside a reset and the original's inside one, and each closes only while no stage holds a
  // valid pair. The merged check shows the base case and the step from depth d - 1 to depth d.
  // Each task of the step checks one group of the invariants and assumes all of them a cycle earlier.
  reg [5:0] open_run;

  always @(posedge clk) begin
    open_run <= !(gate_enable && mutant_gate_enable) ? 6'd0 : open_run == DEPTHS ? open_run : open_run + 6'd1;
  end

`define INVARIANT(group, property) if ($initstate) assume (property); else if (`GROUP == group) assert (property)

  for (genvar d = 1; d <= DEPTHS; d++) begin : g_depth
    always @* begin
      if (open_run >= d) begin
        assume (depth_equal[d-1]);
      end
      if (depth_valid[d-1]) begin
        `INVARIANT(0, open_run >= d);
      end
    end
  end

  always @* begin
    `INVARIANT(0, open_run <= DEPTHS);
    `INVARIANT(1, registers_equal);
    `INVARIANT(2, next_equal);
    `INVARIANT(3, outputs_equal);
  end

endmodule
