// Double buffers for segments, stubs and configuration words of the tile.
// Words from the registered bus are written into the loading half by kind and index. Every word has its
// own clock gate, opened in the cycle of its write, so the stored words need no hold multiplexers.
// Stubs and configuration words load only from phase 24, because the pairs of the previous event in
// that half read them until phase 12.
module vtx_tile_buffers import vtx_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [1:0]              row,
  input  logic [1:0]              column,
  input  logic                    frame,
  input  logic [5:0]              phase,
  input  logic                    load_half,

  input  logic                    a_valid,
  input  logic [4:0]              a_index,
  input  logic [SEGMENT_BITS-1:0] a_data,
  input  logic                    b_valid,
  input  logic [1:0]              b_kind,
  input  logic [2:0]              b_index,
  input  logic [SEGMENT_BITS-1:0] b_data,

  output logic [SEGMENT_BITS-1:0] inner [2][8],
  output logic                    inner_valid [2][8],
  output logic [SEGMENT_BITS-1:0] outer [2][8],
  output logic                    outer_valid [2][8],
  output logic [STUB_BITS-1:0]    stub [2][8],
  output logic                    stub_valid [2][8],

  output logic signed [11:0]      x_min [2],
  output logic signed [11:0]      x_max [2],
  output logic [7:0]              win_x [2],
  output logic [1:0]              seg_qmin [2],
  output logic signed [11:0]      y_min [2],
  output logic signed [11:0]      y_max [2],
  output logic [7:0]              win_y [2],
  output logic signed [11:0]      x_origin [2],
  output logic signed [11:0]      y_origin [2],
  output logic [3:0]              r_shift [2],
  output logic [3:0]              t_shift [2],
  output logic [3:0]              stub_qmin [2],
  output logic                    masked [2]
);

  logic       late;
  logic       inner_write [2][8];
  logic       outer_write [2][8];
  logic       stub_write [2][8];
  logic       config_write [2][CONFIG_WORDS];
  logic [3:0] tile;

  assign late = (phase >= 6'd24);
  assign tile = {row, column};

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [33:0] cut_x_word;
    logic [31:0] cut_y_word;
    logic [31:0] binmap_word;
    logic        masked_bit;
    logic [3:0]  stub_qmin_field;

    // segments
    for (genvar k = 0; k < 8; k++) begin : g_segment
      logic                    inner_clk;
      logic                    outer_clk;
      logic [SEGMENT_BITS-1:0] inner_word;
      logic [SEGMENT_BITS-1:0] outer_word;

      assign inner_write[h][k] = a_valid && (a_index[4:3] == row) && (a_index[2:0] == k) && (load_half == h);
      assign outer_write[h][k] = b_valid && (b_kind == KIND_OUTER) && (b_index == k) && (load_half == h);

      vtx_clock_gate inner_gate (
        .clk(clk),
        .enable(reset || inner_write[h][k]),
        .test_enable(scan_en),
        .gated_clk(inner_clk)
      );

      vtx_clock_gate outer_gate (
        .clk(clk),
        .enable(reset || outer_write[h][k]),
        .test_enable(scan_en),
        .gated_clk(outer_clk)
      );

      always_ff @(posedge inner_clk) begin
        inner_word <= a_data;
      end

      always_ff @(posedge outer_clk) begin
        outer_word <= b_data;
      end

      assign inner[h][k] = inner_word;
      assign outer[h][k] = outer_word;

      // The valid bits of the half that starts loading clear at the marker.
      always_ff @(posedge clk) begin
        if (reset || (frame && (load_half != h))) begin
          inner_valid[h][k] <= 1'b0;
          outer_valid[h][k] <= 1'b0;
        end else begin
          if (inner_write[h][k]) begin
            inner_valid[h][k] <= 1'b1;
          end
          if (outer_write[h][k]) begin
            outer_valid[h][k] <= 1'b1;
          end
        end
      end
    end

    // stubs
    for (genvar k = 0; k < 8; k++) begin : g_stub
      logic                 stub_clk;
      logic [STUB_BITS-1:0] stub_word;

      assign stub_write[h][k] = b_valid && (b_kind == KIND_STUB) && (b_index == k) && (load_half == h) && late;

      vtx_clock_gate stub_gate (
        .clk(clk),
        .enable(reset || stub_write[h][k]),
        .test_enable(scan_en),
        .gated_clk(stub_clk)
      );

      always_ff @(posedge stub_clk) begin
        stub_word <= b_data[STUB_BITS-1:0];
      end

      assign stub[h][k] = stub_word;

      always_ff @(posedge clk) begin
        if (reset || ((phase == 6'd23) && (load_half == h))) begin
          stub_valid[h][k] <= 1'b0;
        end else if (stub_write[h][k]) begin
          stub_valid[h][k] <= 1'b1;
        end
      end
    end

    // configuration words
    for (genvar m = 0; m < CONFIG_WORDS; m++) begin : g_config
      logic config_clk;

      assign config_write[h][m] = b_valid && (b_kind == KIND_CONFIG) && (b_index == m) && (load_half == h) && late;

      vtx_clock_gate config_gate (
        .clk(clk),
        .enable(reset || config_write[h][m]),
        .test_enable(scan_en),
        .gated_clk(config_clk)
      );

      if (m == 0) begin : g_cut_x
        always_ff @(posedge config_clk) begin
          cut_x_word <= b_data;
        end
      end else if (m == 1) begin : g_cut_y
        always_ff @(posedge config_clk) begin
          cut_y_word <= b_data[33:2];
        end
      end else if (m == 2) begin : g_binmap
        always_ff @(posedge config_clk) begin
          binmap_word <= b_data[33:2];
        end
      end else begin : g_mask
        // Only the own mask bit is kept. It is reset because it opens the pipe clock gate.
        always_ff @(posedge config_clk) begin
          if (reset) begin
            masked_bit <= 1'b0;
          end else begin
            masked_bit <= b_data[18 + tile];
          end
        end

        always_ff @(posedge config_clk) begin
          stub_qmin_field <= b_data[17:14];
        end
      end
    end

    // configuration fields
    assign masked[h] = masked_bit;
    assign stub_qmin[h] = stub_qmin_field;
    assign x_min[h] = cut_x_word[33:22];
    assign x_max[h] = cut_x_word[21:10];
    assign win_x[h] = cut_x_word[9:2];
    assign seg_qmin[h] = cut_x_word[1:0];
    assign y_min[h] = cut_y_word[31:20];
    assign y_max[h] = cut_y_word[19:8];
    assign win_y[h] = cut_y_word[7:0];
    assign x_origin[h] = binmap_word[31:20];
    assign y_origin[h] = binmap_word[19:8];
    assign r_shift[h] = binmap_word[7:4];
    assign t_shift[h] = binmap_word[3:0];
  end

endmodule
