// Column bus stage of the tile
module vtx_tile_bus (
  input  logic        clk,

  input  logic        frame_in,
  input  logic        reset_in,
  input  logic        a_valid_in,
  input  logic [4:0]  a_index_in,
  input  logic [33:0] a_data_in,
  input  logic        b_valid_in,
  input  logic [1:0]  b_kind_in,
  input  logic [2:0]  b_index_in,
  input  logic [33:0] b_data_in,

  output logic        frame,
  output logic        reset,
  output logic        a_valid,
  output logic [4:0]  a_index,
  output logic [33:0] a_data,
  output logic        b_valid,
  output logic [1:0]  b_kind,
  output logic [2:0]  b_index,
  output logic [33:0] b_data
);

  // The valids are cleared by the incoming reset, so they leave this stage idle together with it.
  always_ff @(posedge clk) begin
    reset <= reset_in;
    if (reset_in) begin
      frame <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      frame <= frame_in;
      a_valid <= a_valid_in;
      b_valid <= b_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= a_index_in;
    a_data <= a_data_in;
    b_kind <= b_kind_in;
    b_index <= b_index_in;
    b_data <= b_data_in;
  end

endmodule
