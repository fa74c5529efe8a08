// Difference of two exact products a * b - c * d over two pipe stages.
// The first stage reduces the shifted copies of a and c selected by the bits of b and d to a sum and
// a carry word. Rows of negative weight are complemented, and their +1 corrections form one constant
// row. The second stage adds the two words.
module vtx_tile_cross #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 10
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  input  logic signed [A_BITS-1:0]         c,
  input  logic signed [B_BITS-1:0]         d,
  output logic signed [A_BITS+B_BITS:0]    difference
);

  localparam int SUM_BITS = A_BITS + B_BITS + 1;
  localparam int ROWS = 2 * B_BITS + 1;

  logic [SUM_BITS-1:0] rows [ROWS];
  logic [SUM_BITS-1:0] row_sum;
  logic [SUM_BITS-1:0] row_carry;
  logic [SUM_BITS-1:0] partial_sum;
  logic [SUM_BITS-1:0] partial_carry;

  // partial product rows
  always_comb begin
    for (int k = 0; k < B_BITS; k++) begin
      logic [SUM_BITS-1:0] ab_row;
      logic [SUM_BITS-1:0] cd_row;
      ab_row = b[k] ? (SUM_BITS'(a) << k) : '0;
      cd_row = d[k] ? (SUM_BITS'(c) << k) : '0;
      if (k == B_BITS - 1) begin
        rows[2*k] = ~ab_row;
        rows[2*k+1] = cd_row;
      end else begin
        rows[2*k] = ab_row;
        rows[2*k+1] = ~cd_row;
      end
    end
    rows[ROWS-1] = SUM_BITS'(B_BITS);
  end

  vtx_tile_carry_save #(.ROWS(ROWS), .WIDTH(SUM_BITS)) reduce (
    .rows(rows),
    .sum(row_sum),
    .carry(row_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= row_sum;
    partial_carry <= row_carry;
  end

  // sum
  always_ff @(posedge clk) begin
    difference <= partial_sum + partial_carry;
  end

endmodule
