// Vote delay of 6 - 2 row cycles, so that the bank switch of every row lines up with the chain
module vtx_tile_vote_delay import vtx_pkg::*; #(
  localparam int BIN_BITS = $clog2(TILE_BINS),
  localparam int DEPTH = 2 * (ROWS - 1)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [1:0]          row,

  input  logic                vote_valid_in,
  input  logic [BIN_BITS-1:0] vote_bin_in,

  output logic                vote_valid,
  output logic [BIN_BITS-1:0] vote_bin,
  output logic                busy
);

  logic                valid_delay [DEPTH+1];
  logic [BIN_BITS-1:0] bin_delay [DEPTH+1];
  logic [2:0]          tap;

  assign valid_delay[0] = vote_valid_in;
  assign bin_delay[0] = vote_bin_in;

  always_ff @(posedge clk) begin
    for (int i = 1; i <= DEPTH; i++) begin
      if (reset) begin
        valid_delay[i] <= 1'b0;
      end else begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= DEPTH; i++) begin
      bin_delay[i] <= bin_delay[i-1];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 1; i <= DEPTH; i++) begin
      busy = busy || valid_delay[i];
    end
  end

  // tap 6 - 2 row
  assign tap = 3'(DEPTH) - {row, 1'b0};
  assign vote_valid = valid_delay[tap];
  assign vote_bin = bin_delay[tap];

endmodule
