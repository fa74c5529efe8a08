// North input row of one link
module vtx_top_link_input #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  input  logic             link_end,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             last
);

  // Gating by enable drops every word sampled while the core is in reset or leaving it.
  always_ff @(posedge clk) begin
    valid <= link_valid & enable;
    last <= link_end & enable;
    data <= link_data;
  end

endmodule
