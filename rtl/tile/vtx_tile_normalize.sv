// Sign and normalization of the determinant over two pipe stages.
// The first stage makes det positive and negates nx and ny with it. The second finds the leading one of
// det at position p and keeps the 12 bits from there down as the mantissa, without its top bit, which
// is always one.
module vtx_tile_normalize (
  input  logic               clk,
  input  logic signed [20:0] det,
  input  logic signed [22:0] nx,
  input  logic signed [22:0] ny,

  output logic               nonzero,
  output logic [10:0]        mantissa,
  output logic [4:0]         lead,
  output logic signed [22:0] nx_positive,
  output logic signed [22:0] ny_positive
);

  logic [19:0]        magnitude;
  logic               magnitude_nonzero;
  logic signed [22:0] nx_sign;
  logic signed [22:0] ny_sign;
  logic [4:0]         position;

  // sign
  always_ff @(posedge clk) begin
    if (det[20]) begin
      magnitude <= 20'(-det);
      nx_sign <= -nx;
      ny_sign <= -ny;
    end else begin
      magnitude <= 20'(det);
      nx_sign <= nx;
      ny_sign <= ny;
    end
    magnitude_nonzero <= (det != '0);
  end

  // leading one
  always_comb begin
    position = '0;
    for (int i = 0; i < 20; i++) begin
      if (magnitude[i]) begin
        position = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    nonzero <= magnitude_nonzero;
    mantissa <= 11'({magnitude, 11'b0} >> position);
    lead <= position;
    nx_positive <= nx_sign;
    ny_positive <= ny_sign;
  end

endmodule
