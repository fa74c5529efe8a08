// Crossing coordinate (value * reciprocal) >>> (lead + 4) over three pipe stages.
// The first stage reduces the twelve shifted copies of the value selected by the reciprocal bits to a
// sum and a carry word, and the second adds them, keeping the product without its four low bits. The
// last stage shifts by the lead and checks that the result fits in 12 bits.
module vtx_tile_scale (
  input  logic               clk,
  input  logic signed [22:0] value,
  input  logic [11:0]        reciprocal,
  input  logic [4:0]         lead,

  output logic signed [11:0] coordinate,
  output logic               fits
);

  localparam int PRODUCT_BITS = 34;

  logic [PRODUCT_BITS-1:0] rows [12];
  logic [PRODUCT_BITS-1:0] row_sum;
  logic [PRODUCT_BITS-1:0] row_carry;
  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;
  logic [4:0]              product_lead;
  logic signed [29:0]      quarter_product;
  logic [4:0]              shift_lead;
  logic signed [29:0]      shifted;

  // partial product rows
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      rows[k] = reciprocal[k] ? (PRODUCT_BITS'(value) << k) : '0;
    end
  end

  vtx_tile_carry_save #(.ROWS(12), .WIDTH(PRODUCT_BITS)) reduce (
    .rows(rows),
    .sum(row_sum),
    .carry(row_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= row_sum;
    partial_carry <= row_carry;
    product_lead <= lead;
  end

  // product >>> 4
  always_ff @(posedge clk) begin
    quarter_product <= 30'((partial_sum + partial_carry) >> 4);
    shift_lead <= product_lead;
  end

  // shift and range
  assign shifted = quarter_product >>> shift_lead;

  always_ff @(posedge clk) begin
    coordinate <= shifted[11:0];
    fits <= (shifted[29:11] == '0) || (shifted[29:11] == '1);
  end

endmodule
