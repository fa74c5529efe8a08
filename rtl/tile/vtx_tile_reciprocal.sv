// Truncated reciprocal floor((2^23 - 1) / m) of the mantissa m, 2048 <= m <= 4095, over five stages.
// This is a restoring division of 23 ones by m. The top four quotient bits, floor(32767 / m) = 8 + j,
// come from comparing m with seven constants, and the remainder is then the complement of 8m less j m.
// Each later stage takes one radix-4 step, comparing 4r + 3 with m, 2m and 3m in parallel.
module vtx_tile_reciprocal (
  input  logic        clk,
  input  logic [10:0] mantissa,
  output logic [11:0] reciprocal
);

  localparam int STEPS = 4;

  // floor(32767 / (9 + k))
  function automatic logic [11:0] limit(input int k);
    case (k)
      0: limit = 12'd3640;
      1: limit = 12'd3276;
      2: limit = 12'd2978;
      3: limit = 12'd2730;
      4: limit = 12'd2520;
      5: limit = 12'd2340;
      default: limit = 12'd2184;
    endcase
  endfunction

  logic [11:0] divisor;
  logic [6:0]  below;
  logic [2:0]  excess;
  logic [14:0] excess_product;
  logic [11:0] top_remainder;
  logic [13:0] triple;

  logic [10:0] step_mantissa [STEPS];
  logic [13:0] step_triple [STEPS];
  logic [11:0] step_remainder [STEPS];
  logic [11:0] step_quotient [STEPS+1];

  // One radix-4 step. The remainder r < m takes the next two dividend ones, and the largest multiple
  // of m up to 3m that fits is the digit.
  function automatic logic [1:0] divide_digit(input logic [11:0] remainder, input logic [11:0] m,
                                               input logic [13:0] m3);
    logic [13:0] shifted;
    shifted = {remainder, 2'b11};
    if (shifted >= m3) begin
      divide_digit = 2'd3;
    end else if (shifted >= {1'b0, m, 1'b0}) begin
      divide_digit = 2'd2;
    end else if (shifted >= 14'(m)) begin
      divide_digit = 2'd1;
    end else begin
      divide_digit = 2'd0;
    end
  endfunction

  function automatic logic [11:0] divide_remainder(input logic [11:0] remainder, input logic [11:0] m,
                                                   input logic [13:0] m3, input logic [1:0] digit);
    logic [13:0] shifted;
    shifted = {remainder, 2'b11};
    case (digit)
      2'd3: divide_remainder = 12'(shifted - m3);
      2'd2: divide_remainder = 12'(shifted - {1'b0, m, 1'b0});
      2'd1: divide_remainder = 12'(shifted - 14'(m));
      default: divide_remainder = shifted[11:0];
    endcase
  endfunction

  // quotient bits 11 to 8
  assign divisor = {1'b1, mantissa};

  // The comparisons form a thermometer code, since the limits fall with k.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      below[k] = (divisor <= limit(k));
    end
  end

  assign excess[2] = below[3];
  assign excess[1] = (below[1] && !below[3]) || below[5];
  assign excess[0] = (below[0] && !below[1]) || (below[2] && !below[3]) || (below[4] && !below[5]) || below[6];

  assign excess_product = (excess[2] ? 15'({divisor, 2'b0}) : 15'd0) + (excess[1] ? 15'({divisor, 1'b0}) : 15'd0)
                          + (excess[0] ? 15'(divisor) : 15'd0);
  assign top_remainder = 12'(~{divisor, 3'b0} - excess_product);
  assign triple = 14'(divisor) + 14'({divisor, 1'b0});

  always_ff @(posedge clk) begin
    step_mantissa[0] <= mantissa;
    step_triple[0] <= triple;
    step_remainder[0] <= top_remainder;
    step_quotient[0] <= 12'({1'b1, excess});
  end

  // quotient bits 7 to 0, two per stage
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic [1:0] digit;

    assign digit = divide_digit(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i]);

    always_ff @(posedge clk) begin
      step_quotient[i+1] <= {step_quotient[i][9:0], digit};
    end

    if (i < STEPS - 1) begin : g_next
      always_ff @(posedge clk) begin
        step_mantissa[i+1] <= step_mantissa[i];
        step_triple[i+1] <= step_triple[i];
        step_remainder[i+1] <= divide_remainder(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i], digit);
      end
    end
  end

  assign reciprocal = step_quotient[STEPS];

endmodule
