// Crossing coordinate (value * reciprocal) >>> (lead + 4) over three pipe stages.
// The product is formed from two partial products by the low and high six reciprocal bits. The four
// bits below the fixed part of the shift are dropped while the two are added, which is exact because
// the high partial product carries no bits there. The last stage shifts by the lead and checks that
// the result fits in 12 bits.
module vtx_tile_scale (
  input  logic               clk,
  input  logic signed [22:0] value,
  input  logic [11:0]        reciprocal,
  input  logic [4:0]         lead,

  output logic signed [11:0] coordinate,
  output logic               fits
);

  logic signed [27:0] value_wide;
  logic signed [27:0] low_factor;
  logic signed [27:0] high_factor;
  logic signed [23:0] low_quarter;
  logic signed [27:0] high_product;
  logic [4:0]         product_lead;
  logic signed [29:0] quarter_product;
  logic [4:0]         shift_lead;
  logic signed [29:0] shifted;

  // partial products
  assign value_wide = 28'(value);
  assign low_factor = 28'(reciprocal[5:0]);
  assign high_factor = 28'(reciprocal[11:6]);

  always_ff @(posedge clk) begin
    low_quarter <= 24'((value_wide * low_factor) >>> 4);
    high_product <= value_wide * high_factor;
    product_lead <= lead;
  end

  // product >>> 4
  always_ff @(posedge clk) begin
    quarter_product <= (30'(high_product) <<< 2) + 30'(low_quarter);
    shift_lead <= product_lead;
  end

  // shift and range
  assign shifted = quarter_product >>> shift_lead;

  always_ff @(posedge clk) begin
    coordinate <= shifted[11:0];
    fits <= (shifted[29:11] == '0) || (shifted[29:11] == '1);
  end

endmodule
