// Difference of two exact products a * b - c * d over two pipe stages.
// The first stage multiplies a and c by the low and high parts of b and d, the second adds the four
// partial products, so neither stage holds a whole multiplier.
module vtx_tile_cross #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 10,
  parameter int LOW_BITS = 5
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  input  logic signed [A_BITS-1:0]         c,
  input  logic signed [B_BITS-1:0]         d,
  output logic signed [A_BITS+B_BITS:0]    difference
);

  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int LOW_PRODUCT_BITS = A_BITS + LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = A_BITS + HIGH_BITS;
  localparam int SUM_BITS = A_BITS + B_BITS + 1;

  logic signed [LOW_PRODUCT_BITS-1:0]  a_low_wide;
  logic signed [LOW_PRODUCT_BITS-1:0]  c_low_wide;
  logic signed [LOW_PRODUCT_BITS-1:0]  b_low;
  logic signed [LOW_PRODUCT_BITS-1:0]  d_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] a_high_wide;
  logic signed [HIGH_PRODUCT_BITS-1:0] c_high_wide;
  logic signed [HIGH_PRODUCT_BITS-1:0] b_high;
  logic signed [HIGH_PRODUCT_BITS-1:0] d_high;

  logic signed [LOW_PRODUCT_BITS-1:0]  ab_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] ab_high;
  logic signed [LOW_PRODUCT_BITS-1:0]  cd_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] cd_high;

  logic signed [SUM_BITS-1:0]          ab_sum;
  logic signed [SUM_BITS-1:0]          cd_sum;

  // operand split
  assign a_low_wide = LOW_PRODUCT_BITS'(a);
  assign c_low_wide = LOW_PRODUCT_BITS'(c);
  assign b_low = LOW_PRODUCT_BITS'($unsigned(b[LOW_BITS-1:0]));
  assign d_low = LOW_PRODUCT_BITS'($unsigned(d[LOW_BITS-1:0]));
  assign a_high_wide = HIGH_PRODUCT_BITS'(a);
  assign c_high_wide = HIGH_PRODUCT_BITS'(c);
  assign b_high = HIGH_PRODUCT_BITS'($signed(b[B_BITS-1:LOW_BITS]));
  assign d_high = HIGH_PRODUCT_BITS'($signed(d[B_BITS-1:LOW_BITS]));

  // partial products
  always_ff @(posedge clk) begin
    ab_low <= a_low_wide * b_low;
    ab_high <= a_high_wide * b_high;
    cd_low <= c_low_wide * d_low;
    cd_high <= c_high_wide * d_high;
  end

  // sum
  assign ab_sum = (SUM_BITS'(ab_high) <<< LOW_BITS) + SUM_BITS'(ab_low);
  assign cd_sum = (SUM_BITS'(cd_high) <<< LOW_BITS) + SUM_BITS'(cd_low);

  always_ff @(posedge clk) begin
    difference <= ab_sum - cd_sum;
  end

endmodule
