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

  logic                valid_delay [DEPTH];
  logic [BIN_BITS-1:0] bin_delay [DEPTH];
  logic [2:0]          tap;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        valid_delay[i] <= 1'b0;
      end else if (i == 0) begin
        valid_delay[i] <= vote_valid_in;
      end else begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_delay[0] <= vote_bin_in;
    for (int i = 1; i < DEPTH; i++) begin
      bin_delay[i] <= bin_delay[i-1];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      busy = busy || valid_delay[i];
    end
  end

  // tap 6 - 2 row
  assign tap = 3'(DEPTH) - {row, 1'b0};

  always_comb begin
    if (tap == 3'd0) begin
      vote_valid = vote_valid_in;
      vote_bin = vote_bin_in;
    end else begin
      vote_valid = valid_delay[tap-3'd1];
      vote_bin = bin_delay[tap-3'd1];
    end
  end

endmodule
