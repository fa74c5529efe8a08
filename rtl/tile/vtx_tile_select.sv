// Selection of crossings and their histogram bin, two pipe stages.
// A crossing is kept when it fits in 12 bits, lies inside the fiducial cut and is within the window of
// a usable stub, all read from the pair's own half. The first stage makes the cut, the stub match and
// the offsets from the bin origin, the second shifts the offsets into the bin and checks its range.
module vtx_tile_select import vtx_pkg::*; #(
  localparam int BIN_BITS = $clog2(TILE_BINS)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  crossing_valid,
  input  logic                  crossing_half,
  input  logic signed [11:0]    x,
  input  logic signed [11:0]    y,
  input  logic                  fits,

  input  logic [STUB_BITS-1:0]  stub [2][8],
  input  logic                  stub_valid [2][8],
  input  logic signed [11:0]    x_min [2],
  input  logic signed [11:0]    x_max [2],
  input  logic [7:0]            win_x [2],
  input  logic signed [11:0]    y_min [2],
  input  logic signed [11:0]    y_max [2],
  input  logic [7:0]            win_y [2],
  input  logic signed [11:0]    x_origin [2],
  input  logic signed [11:0]    y_origin [2],
  input  logic [3:0]            r_shift [2],
  input  logic [3:0]            t_shift [2],
  input  logic [3:0]            stub_qmin [2],

  output logic                  vote_valid,
  output logic [BIN_BITS-1:0]   vote_bin,
  output logic                  busy
);

  localparam int RADIAL_INDEX_BITS = BIN_BITS - 3;

  logic               half;
  logic               in_cut;
  logic [7:0]         near;
  logic               matched;
  logic signed [12:0] x_offset;
  logic signed [12:0] y_offset;

  logic               candidate_valid;
  logic signed [12:0] candidate_x_offset;
  logic signed [12:0] candidate_y_offset;
  logic [3:0]         candidate_r_shift;
  logic [3:0]         candidate_t_shift;
  logic signed [12:0] radial;
  logic signed [12:0] transverse;
  logic               binned;

  assign half = crossing_half;

  // fiducial cut
  assign in_cut = (x >= x_min[half]) && (x <= x_max[half]) && (y >= y_min[half]) && (y <= y_max[half]);

  // stub windows
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [12:0] dx;
      logic signed [12:0] dy;
      logic signed [12:0] window_x;
      logic signed [12:0] window_y;
      dx = 13'(x) - 13'($signed(stub[half][k][27:16]));
      dy = 13'(y) - 13'($signed(stub[half][k][15:4]));
      window_x = 13'(win_x[half]);
      window_y = 13'(win_y[half]);
      near[k] = stub_valid[half][k] && (stub[half][k][3:0] >= stub_qmin[half])
                && (dx <= window_x) && (dx >= -window_x) && (dy <= window_y) && (dy >= -window_y);
    end
  end

  assign matched = |near;

  // offsets from the bin origin
  assign x_offset = 13'(x) - 13'(x_origin[half]);
  assign y_offset = 13'(y) - 13'(y_origin[half]);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= crossing_valid && fits && in_cut && matched;
    end
  end

  always_ff @(posedge clk) begin
    candidate_x_offset <= x_offset;
    candidate_y_offset <= y_offset;
    candidate_r_shift <= r_shift[half];
    candidate_t_shift <= t_shift[half];
  end

  // bin
  assign radial = candidate_x_offset >>> candidate_r_shift;
  assign transverse = candidate_y_offset >>> candidate_t_shift;
  assign binned = (radial >= 0) && (radial < 13'(RADIAL_BINS)) && (transverse >= 0) && (transverse < 13'(TRANSVERSE_BINS));

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= candidate_valid && binned;
    end
  end

  always_ff @(posedge clk) begin
    vote_bin <= {radial[RADIAL_INDEX_BITS-1:0], transverse[2:0]};
  end

  assign busy = candidate_valid || vote_valid;

endmodule
