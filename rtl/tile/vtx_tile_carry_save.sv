// Carry-save reduction of ROWS addends to two, modulo 2^WIDTH
module vtx_tile_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (ROWS == 1) begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [WIDTH-1:0] next_rows [NEXT_ROWS];

    // full adders on each group of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    vtx_tile_carry_save #(.ROWS(NEXT_ROWS), .WIDTH(WIDTH)) next_level (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
