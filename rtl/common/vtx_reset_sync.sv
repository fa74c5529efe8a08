// Reset synchronizer, two plain flops in the receiving domain
module vtx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first;
  logic second;

  // Both edges of the pin pass through the two flops, so assertion and release land on a clock edge.
  always_ff @(posedge clk) begin
    first <= reset_n_in;
    second <= first;
  end

  assign reset = ~second;

endmodule
