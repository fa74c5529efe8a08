// Hardened tile of the vertex finder, placed 4 x 4 times.
// Tile (row, column) loads inner group row and outer group column from its column bus into one buffer
// half per frame and intersects the 64 pairs of the other half, one per cycle. Selected crossings vote
// into one accumulator bank while the other bank is added into the reduction chain.
module vtx_tile import vtx_pkg::*; (
  input  logic                      clk,
  input  logic [3:0]                tile_id,

  input  logic                      bus_frame_in,
  input  logic                      bus_reset_in,
  input  logic                      bus_a_valid_in,
  input  logic [4:0]                bus_a_index_in,
  input  logic [SEGMENT_BITS-1:0]   bus_a_data_in,
  input  logic                      bus_b_valid_in,
  input  logic [1:0]                bus_b_kind_in,
  input  logic [2:0]                bus_b_index_in,
  input  logic [SEGMENT_BITS-1:0]   bus_b_data_in,

  output logic                      bus_frame_out,
  output logic                      bus_reset_out,
  output logic                      bus_a_valid_out,
  output logic [4:0]                bus_a_index_out,
  output logic [SEGMENT_BITS-1:0]   bus_a_data_out,
  output logic                      bus_b_valid_out,
  output logic [1:0]                bus_b_kind_out,
  output logic [2:0]                bus_b_index_out,
  output logic [SEGMENT_BITS-1:0]   bus_b_data_out,

  input  logic                      chain_marker_in,
  input  logic [CHAIN_SUM_BITS-1:0] chain_sum0_in,
  input  logic [CHAIN_SUM_BITS-1:0] chain_sum1_in,
  input  logic [CHAIN_SAT_BITS-1:0] chain_sat_in,

  output logic                      chain_marker_out,
  output logic [CHAIN_SUM_BITS-1:0] chain_sum0_out,
  output logic [CHAIN_SUM_BITS-1:0] chain_sum1_out,
  output logic [CHAIN_SAT_BITS-1:0] chain_sat_out,

  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int BIN_BITS = $clog2(TILE_BINS);

  logic [1:0]              row;
  logic [1:0]              column;

  logic                    frame;
  logic                    reset;

  logic [5:0]              phase;
  logic                    load_half;
  logic                    process_masked;

  logic [SEGMENT_BITS-1:0] inner [2][8];
  logic                    inner_valid [2][8];
  logic [SEGMENT_BITS-1:0] outer [2][8];
  logic                    outer_valid [2][8];
  logic [STUB_BITS-1:0]    stub [2][8];
  logic                    stub_valid [2][8];
  logic signed [11:0]      x_min [2];
  logic signed [11:0]      x_max [2];
  logic [7:0]              win_x [2];
  logic [1:0]              seg_qmin [2];
  logic signed [11:0]      y_min [2];
  logic signed [11:0]      y_max [2];
  logic [7:0]              win_y [2];
  logic signed [11:0]      x_origin [2];
  logic signed [11:0]      y_origin [2];
  logic [3:0]              r_shift [2];
  logic [3:0]              t_shift [2];
  logic [3:0]              stub_qmin [2];
  logic                    masked [2];

  logic                    pipe_clk;
  logic                    pipe_enable;

  logic                    pair_valid;
  logic                    pair_half;
  logic [11:0]             pair_r1;
  logic [9:0]              pair_c1;
  logic [9:0]              pair_s1;
  logic [11:0]             pair_r2;
  logic [9:0]              pair_c2;
  logic [9:0]              pair_s2;

  logic                    crossing_valid;
  logic                    crossing_half;
  logic signed [11:0]      x;
  logic signed [11:0]      y;
  logic                    fits;
  logic                    intersect_busy;

  logic                    selected_valid;
  logic [BIN_BITS-1:0]     selected_bin;
  logic                    select_busy;

  logic                    vote_valid;
  logic [BIN_BITS-1:0]     vote_bin;
  logic                    delay_busy;

  logic                    drain_marker;
  logic [4:0]              drain_even;
  logic [4:0]              drain_odd;
  logic [6:0]              saturated;

  assign row = tile_id[3:2];
  assign column = tile_id[1:0];
  assign scan_out = '0;

  // bus stage
  vtx_tile_bus bus (
    .clk(clk),
    .frame_in(bus_frame_in),
    .reset_in(bus_reset_in),
    .a_valid_in(bus_a_valid_in),
    .a_index_in(bus_a_index_in),
    .a_data_in(bus_a_data_in),
    .b_valid_in(bus_b_valid_in),
    .b_kind_in(bus_b_kind_in),
    .b_index_in(bus_b_index_in),
    .b_data_in(bus_b_data_in),
    .frame(bus_frame_out),
    .reset(bus_reset_out),
    .a_valid(bus_a_valid_out),
    .a_index(bus_a_index_out),
    .a_data(bus_a_data_out),
    .b_valid(bus_b_valid_out),
    .b_kind(bus_b_kind_out),
    .b_index(bus_b_index_out),
    .b_data(bus_b_data_out)
  );

  assign frame = bus_frame_out;
  assign reset = bus_reset_out;

  // buffers
  vtx_tile_buffers buffers (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .row(row),
    .column(column),
    .frame(frame),
    .phase(phase),
    .load_half(load_half),
    .a_valid(bus_a_valid_out),
    .a_index(bus_a_index_out),
    .a_data(bus_a_data_out),
    .b_valid(bus_b_valid_out),
    .b_kind(bus_b_kind_out),
    .b_index(bus_b_index_out),
    .b_data(bus_b_data_out),
    .inner(inner),
    .inner_valid(inner_valid),
    .outer(outer),
    .outer_valid(outer_valid),
    .stub(stub),
    .stub_valid(stub_valid),
    .x_min(x_min),
    .x_max(x_max),
    .win_x(win_x),
    .seg_qmin(seg_qmin),
    .y_min(y_min),
    .y_max(y_max),
    .win_y(win_y),
    .x_origin(x_origin),
    .y_origin(y_origin),
    .r_shift(r_shift),
    .t_shift(t_shift),
    .stub_qmin(stub_qmin),
    .masked(masked)
  );

  // Pipe clock. A masked tile stops it once no valid pair is left in the pipe or the vote delay.
  assign pipe_enable = reset || !process_masked || intersect_busy || select_busy || delay_busy || pair_valid;

  vtx_clock_gate pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // pair issue
  vtx_tile_sequencer sequencer (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .reset(reset),
    .frame(frame),
    .inner(inner),
    .inner_valid(inner_valid),
    .outer(outer),
    .outer_valid(outer_valid),
    .seg_qmin(seg_qmin),
    .masked(masked),
    .phase(phase),
    .load_half(load_half),
    .process_masked(process_masked),
    .pair_valid(pair_valid),
    .pair_half(pair_half),
    .pair_r1(pair_r1),
    .pair_c1(pair_c1),
    .pair_s1(pair_s1),
    .pair_r2(pair_r2),
    .pair_c2(pair_c2),
    .pair_s2(pair_s2)
  );

  // intersection
  vtx_tile_intersect intersection (
    .clk(pipe_clk),
    .reset(reset),
    .pair_valid(pair_valid),
    .pair_half(pair_half),
    .r1(pair_r1),
    .c1(pair_c1),
    .s1(pair_s1),
    .r2(pair_r2),
    .c2(pair_c2),
    .s2(pair_s2),
    .crossing_valid(crossing_valid),
    .crossing_half(crossing_half),
    .x(x),
    .y(y),
    .fits(fits),
    .busy(intersect_busy)
  );

  // selection
  vtx_tile_select select (
    .clk(pipe_clk),
    .reset(reset),
    .crossing_valid(crossing_valid),
    .crossing_half(crossing_half),
    .x(x),
    .y(y),
    .fits(fits),
    .stub(stub),
    .stub_valid(stub_valid),
    .x_min(x_min),
    .x_max(x_max),
    .win_x(win_x),
    .y_min(y_min),
    .y_max(y_max),
    .win_y(win_y),
    .x_origin(x_origin),
    .y_origin(y_origin),
    .r_shift(r_shift),
    .t_shift(t_shift),
    .stub_qmin(stub_qmin),
    .vote_valid(selected_valid),
    .vote_bin(selected_bin),
    .busy(select_busy)
  );

  // vote delay
  vtx_tile_vote_delay vote_delay (
    .clk(pipe_clk),
    .reset(reset),
    .row(row),
    .vote_valid_in(selected_valid),
    .vote_bin_in(selected_bin),
    .vote_valid(vote_valid),
    .vote_bin(vote_bin),
    .busy(delay_busy)
  );

  // accumulator
  vtx_tile_accumulator accumulator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .row(row),
    .frame(frame),
    .vote_valid(vote_valid),
    .vote_bin(vote_bin),
    .drain_marker(drain_marker),
    .drain_even(drain_even),
    .drain_odd(drain_odd),
    .saturated(saturated)
  );

  // reduction chain
  vtx_tile_chain chain (
    .clk(clk),
    .reset(reset),
    .drain_marker(drain_marker),
    .drain_even(drain_even),
    .drain_odd(drain_odd),
    .saturated(saturated),
    .marker_in(chain_marker_in),
    .sum0_in(chain_sum0_in),
    .sum1_in(chain_sum1_in),
    .sat_in(chain_sat_in),
    .marker_out(chain_marker_out),
    .sum0_out(chain_sum0_out),
    .sum1_out(chain_sum1_out),
    .sat_out(chain_sat_out)
  );

endmodule
