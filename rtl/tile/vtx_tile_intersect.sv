// Intersection pipe of the tile, twelve stages from the issued pair to the crossing.
// det, nx and ny take two stages, the sign and normalization two, the reciprocal five and each
// coordinate three. The valid bit and half index of the pair run alongside, and a zero det clears the
// valid bit.
module vtx_tile_intersect (
  input  logic               clk,
  input  logic               reset,

  input  logic               pair_valid,
  input  logic               pair_half,
  input  logic signed [11:0] r1,
  input  logic signed [9:0]  c1,
  input  logic signed [9:0]  s1,
  input  logic signed [11:0] r2,
  input  logic signed [9:0]  c2,
  input  logic signed [9:0]  s2,

  output logic               crossing_valid,
  output logic               crossing_half,
  output logic signed [11:0] x,
  output logic signed [11:0] y,
  output logic               fits,
  output logic               busy
);

  localparam int STAGES = 12;
  localparam int NORMALIZED_STAGE = 4;
  localparam int RECIPROCAL_STAGES = 5;

  logic               valid_pipe [STAGES];
  logic               half_pipe [STAGES];
  logic               valid_next [STAGES];

  logic signed [20:0] det;
  logic signed [22:0] nx;
  logic signed [22:0] ny;
  logic               nonzero;
  logic [10:0]        mantissa;
  logic [4:0]         lead;
  logic signed [22:0] nx_positive;
  logic signed [22:0] ny_positive;
  logic [11:0]        reciprocal;
  logic [4:0]         lead_delay [RECIPROCAL_STAGES];
  logic signed [22:0] nx_delay [RECIPROCAL_STAGES];
  logic signed [22:0] ny_delay [RECIPROCAL_STAGES];
  logic               x_fits;
  logic               y_fits;

  // valid and half
  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      if (i == 0) begin
        valid_next[i] = pair_valid;
      end else if (i == NORMALIZED_STAGE) begin
        valid_next[i] = valid_pipe[i-1] && nonzero;
      end else begin
        valid_next[i] = valid_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (reset) begin
        valid_pipe[i] <= 1'b0;
      end else begin
        valid_pipe[i] <= valid_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_pipe[0] <= pair_half;
    for (int i = 1; i < STAGES; i++) begin
      half_pipe[i] <= half_pipe[i-1];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      busy = busy || valid_pipe[i];
    end
  end

  // det, nx, ny
  vtx_tile_cross #(.A_BITS(10), .B_BITS(10)) det_cross (
    .clk(clk),
    .a(c1),
    .b(s2),
    .c(c2),
    .d(s1),
    .difference(det)
  );

  vtx_tile_cross #(.A_BITS(12), .B_BITS(10)) nx_cross (
    .clk(clk),
    .a(r1),
    .b(s2),
    .c(r2),
    .d(s1),
    .difference(nx)
  );

  vtx_tile_cross #(.A_BITS(12), .B_BITS(10)) ny_cross (
    .clk(clk),
    .a(r2),
    .b(c1),
    .c(r1),
    .d(c2),
    .difference(ny)
  );

  // sign and mantissa
  vtx_tile_normalize normalize (
    .clk(clk),
    .det(det),
    .nx(nx),
    .ny(ny),
    .nonzero(nonzero),
    .mantissa(mantissa),
    .lead(lead),
    .nx_positive(nx_positive),
    .ny_positive(ny_positive)
  );

  // reciprocal
  vtx_tile_reciprocal divide (
    .clk(clk),
    .mantissa(mantissa),
    .reciprocal(reciprocal)
  );

  always_ff @(posedge clk) begin
    lead_delay[0] <= lead;
    nx_delay[0] <= nx_positive;
    ny_delay[0] <= ny_positive;
    for (int i = 1; i < RECIPROCAL_STAGES; i++) begin
      lead_delay[i] <= lead_delay[i-1];
      nx_delay[i] <= nx_delay[i-1];
      ny_delay[i] <= ny_delay[i-1];
    end
  end

  // coordinates
  vtx_tile_scale x_scale (
    .clk(clk),
    .value(nx_delay[RECIPROCAL_STAGES-1]),
    .reciprocal(reciprocal),
    .lead(lead_delay[RECIPROCAL_STAGES-1]),
    .coordinate(x),
    .fits(x_fits)
  );

  vtx_tile_scale y_scale (
    .clk(clk),
    .value(ny_delay[RECIPROCAL_STAGES-1]),
    .reciprocal(reciprocal),
    .lead(lead_delay[RECIPROCAL_STAGES-1]),
    .coordinate(y),
    .fits(y_fits)
  );

  assign fits = x_fits && y_fits;
  assign crossing_valid = valid_pipe[STAGES-1];
  assign crossing_half = half_pipe[STAGES-1];

endmodule
