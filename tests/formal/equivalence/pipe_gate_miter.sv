// Tile against its mutant whose pipe clock gate has its test enable stuck at 1
module pipe_gate_miter (
`include "tile_inputs.svh"
);

`include "product.vh"
`include "tile_ports.svh"
  logic [DEPTHS-1:0] depth_equal;
  logic [DEPTHS-1:0] depth_valid;
  logic              gate_enable;

  product copies (
`include "tile_connections.svh"
    .depth_equal(depth_equal),
    .depth_valid(depth_valid),
    .original_gate_enable(gate_enable)
  );

  // A pipe register at depth d (d gated registers from the pipe's inputs) holds the same value in both
  // copies once the original's gate has been open for d cycles in a row, and a valid bit at depth d
  // implies that it has. The step of the induction is checked here from any state that meets these
  // invariants, for any count of open cycles. The merged check (pipe_gate_merged) shows the base case
  // and that one open cycle carries equality from the depths below d to depth d, which this check may
  // therefore assume in its second state.
  reg [5:0] open_run;

  always @(posedge clk) begin
    open_run <= !gate_enable ? 6'd0 : open_run == DEPTHS ? open_run : open_run + 6'd1;
  end

`define INVARIANT(property) if ($initstate) assume (property); else assert (property)

  for (genvar d = 1; d <= DEPTHS; d++) begin : g_depth
    always @* begin
      if (open_run >= d) begin
        assume (depth_equal[d-1]);
      end
      if (depth_valid[d-1]) begin
        `INVARIANT(open_run >= d);
      end
    end
  end

  always @* begin
    `INVARIANT(open_run <= DEPTHS);
    `INVARIANT(registers_equal);
    `INVARIANT(next_equal);
    `INVARIANT(outputs_equal);
  end

endmodule
