// 4 x 4 tile array. Row 0 takes the bus from the control strip and passes it north, and the chain runs
// south from row 3, which takes zeros.
module vtx_top_tile_array (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4*vtx_pkg::TILES-1:0] scan_in,
  output logic [4*vtx_pkg::TILES-1:0] scan_out,

  input  logic        bus_frame,
  input  logic        bus_reset,
  input  logic        bus_a_valid,
  input  logic [4:0]  bus_a_index,
  input  logic [33:0] bus_a_data,
  input  logic [3:0]  bus_b_valid,
  input  logic [1:0]  bus_b_kind,
  input  logic [2:0]  bus_b_index,
  input  logic [33:0] bus_b_data,

  output logic [6:0]  column_sum0 [vtx_pkg::COLUMNS],
  output logic [6:0]  column_sum1 [vtx_pkg::COLUMNS],
  output logic [8:0]  column_sat [vtx_pkg::COLUMNS]
);

  localparam int ROWS = vtx_pkg::ROWS;
  localparam int COLUMNS = vtx_pkg::COLUMNS;

  // bus into each row, where index ROWS is the unused output of row 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic        frame [ROWS+1][COLUMNS];
  logic        reset [ROWS+1][COLUMNS];
  logic        a_valid [ROWS+1][COLUMNS];
  logic [4:0]  a_index [ROWS+1][COLUMNS];
  logic [33:0] a_data [ROWS+1][COLUMNS];
  logic        b_valid [ROWS+1][COLUMNS];
  logic [1:0]  b_kind [ROWS+1][COLUMNS];
  logic [2:0]  b_index [ROWS+1][COLUMNS];
  logic [33:0] b_data [ROWS+1][COLUMNS];
  /* verilator lint_on UNUSEDSIGNAL */

  // chain out of each row, where index ROWS is the zero input of row 3
  // The top times the histogram by the fixed chain latency, so the markers out of row 0 are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        marker [ROWS+1][COLUMNS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  sum0 [ROWS+1][COLUMNS];
  logic [6:0]  sum1 [ROWS+1][COLUMNS];
  logic [8:0]  sat [ROWS+1][COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign frame[0][column] = bus_frame;
    assign reset[0][column] = bus_reset;
    assign a_valid[0][column] = bus_a_valid;
    assign a_index[0][column] = bus_a_index;
    assign a_data[0][column] = bus_a_data;
    assign b_valid[0][column] = bus_b_valid[column];
    assign b_kind[0][column] = bus_b_kind;
    assign b_index[0][column] = bus_b_index;
    assign b_data[0][column] = bus_b_data;

    assign marker[ROWS][column] = 1'b0;
    assign sum0[ROWS][column] = '0;
    assign sum1[ROWS][column] = '0;
    assign sat[ROWS][column] = '0;

    assign column_sum0[column] = sum0[0][column];
    assign column_sum1[column] = sum1[0][column];
    assign column_sat[column] = sat[0][column];

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int T = COLUMNS * row + column;

      vtx_tile tile (
        .clk(clk),
        .tile_id({2'(row), 2'(column)}),
        .bus_frame_in(frame[row][column]),
        .bus_reset_in(reset[row][column]),
        .bus_a_valid_in(a_valid[row][column]),
        .bus_a_index_in(a_index[row][column]),
        .bus_a_data_in(a_data[row][column]),
        .bus_b_valid_in(b_valid[row][column]),
        .bus_b_kind_in(b_kind[row][column]),
        .bus_b_index_in(b_index[row][column]),
        .bus_b_data_in(b_data[row][column]),
        .bus_frame_out(frame[row+1][column]),
        .bus_reset_out(reset[row+1][column]),
        .bus_a_valid_out(a_valid[row+1][column]),
        .bus_a_index_out(a_index[row+1][column]),
        .bus_a_data_out(a_data[row+1][column]),
        .bus_b_valid_out(b_valid[row+1][column]),
        .bus_b_kind_out(b_kind[row+1][column]),
        .bus_b_index_out(b_index[row+1][column]),
        .bus_b_data_out(b_data[row+1][column]),
        .chain_marker_in(marker[row+1][column]),
        .chain_sum0_in(sum0[row+1][column]),
        .chain_sum1_in(sum1[row+1][column]),
        .chain_sat_in(sat[row+1][column]),
        .chain_marker_out(marker[row][column]),
        .chain_sum0_out(sum0[row][column]),
        .chain_sum1_out(sum1[row][column]),
        .chain_sat_out(sat[row][column]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*T +: 4]),
        .scan_out(scan_out[4*T +: 4])
      );
    end
  end

endmodule
