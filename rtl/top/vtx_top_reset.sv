// Reset synchronizers of both domains and the link enable
module vtx_top_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_reset,
  output logic axi_reset,
  output logic link_enable
);

  vtx_reset_sync core_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(core_reset)
  );

  vtx_reset_sync axi_sync (
    .clk(axi_clk),
    .reset_n_in(s_axi_aresetn),
    .reset(axi_reset)
  );

  // The link rows open one edge after the core leaves reset, so the first word handled is the one
  // sampled on the fourth edge after rst_n rises.
  always_ff @(posedge clk) begin
    link_enable <= ~core_reset;
  end

endmodule
