// Column adder. It registers the four chains out of row 0, adds the column sums of each bin pair and
// adds up the saturation fields of drain cycle 0.
module vtx_top_column_adder (
  input  logic        clk,
  input  logic [5:0]  frame_cycle,
  input  logic [6:0]  column_sum0 [vtx_pkg::COLUMNS],
  input  logic [6:0]  column_sum1 [vtx_pkg::COLUMNS],
  input  logic [8:0]  column_sat [vtx_pkg::COLUMNS],

  output logic [vtx_pkg::COLUMN_SUM_BITS-1:0] bin0,
  output logic [vtx_pkg::COLUMN_SUM_BITS-1:0] bin1,
  output logic [10:0] event_saturation
);

  // Bin pair 0 leaves row 0 in frame cycle CHAIN_LATENCY mod 64 and is added one cycle later.
  localparam int BIN_BITS = vtx_pkg::COLUMN_SUM_BITS;
  localparam logic [5:0] FIRST_SUM_CYCLE = 6'((vtx_pkg::CHAIN_LATENCY + 1) % vtx_pkg::FRAME_CYCLES);

  logic [6:0] sum0 [vtx_pkg::COLUMNS];
  logic [6:0] sum1 [vtx_pkg::COLUMNS];
  logic [8:0] sat [vtx_pkg::COLUMNS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < vtx_pkg::COLUMNS; j++) begin
      sum0[j] <= column_sum0[j];
      sum1[j] <= column_sum1[j];
      sat[j] <= column_sat[j];
    end
  end

  always_ff @(posedge clk) begin
    bin0 <= BIN_BITS'(sum0[0]) + BIN_BITS'(sum0[1]) + BIN_BITS'(sum0[2]) + BIN_BITS'(sum0[3]);
    bin1 <= BIN_BITS'(sum1[0]) + BIN_BITS'(sum1[1]) + BIN_BITS'(sum1[2]) + BIN_BITS'(sum1[3]);
    if (frame_cycle == FIRST_SUM_CYCLE) begin
      event_saturation <= 11'(sat[0]) + 11'(sat[1]) + 11'(sat[2]) + 11'(sat[3]);
    end
  end

endmodule
