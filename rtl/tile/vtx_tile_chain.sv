// Reduction chain stage of the tile
module vtx_tile_chain import vtx_pkg::*; (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      drain_marker,
  input  logic [4:0]                drain_even,
  input  logic [4:0]                drain_odd,
  input  logic [6:0]                saturated,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      marker_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHAIN_SUM_BITS-1:0] sum0_in,
  input  logic [CHAIN_SUM_BITS-1:0] sum1_in,
  input  logic [CHAIN_SAT_BITS-1:0] sat_in,

  output logic                      marker_out,
  output logic [CHAIN_SUM_BITS-1:0] sum0_out,
  output logic [CHAIN_SUM_BITS-1:0] sum1_out,
  output logic [CHAIN_SAT_BITS-1:0] sat_out
);

  logic [6:0] own_saturated;

  // The marker is the tile's own. The one from the north is aligned with it and is not needed.
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_out <= 1'b0;
    end else begin
      marker_out <= drain_marker;
    end
  end

  assign own_saturated = drain_marker ? saturated : '0;

  always_ff @(posedge clk) begin
    sum0_out <= sum0_in + CHAIN_SUM_BITS'(drain_even);
    sum1_out <= sum1_in + CHAIN_SUM_BITS'(drain_odd);
    sat_out <= sat_in + CHAIN_SAT_BITS'(own_saturated);
  end

endmodule
