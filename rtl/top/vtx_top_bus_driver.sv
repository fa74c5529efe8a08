// Column bus register in front of the row-0 tiles. Lane A carries every inner segment to all columns.
// Lane B carries the outer segments of group j to column j only, and the stubs and configuration words
// to every column. The words arrive with rd_out, one cycle after their read, and leave one cycle later.
module vtx_top_bus_driver (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  frame_cycle,

  input  logic        inner_word_valid,
  input  logic        outer_word_valid,
  input  logic [4:0]  segment_index,
  input  logic        stub_word_valid,
  input  logic [2:0]  stub_index,
  input  logic        config_word_valid,
  input  logic [1:0]  config_index,
  input  logic [33:0] inner_word,
  input  logic [33:0] outer_word,
  input  logic [27:0] stub_word,
  input  logic [33:0] config_word [vtx_pkg::CONFIG_WORDS],

  output logic        bus_frame,
  output logic        bus_reset,
  output logic        bus_a_valid,
  output logic [4:0]  bus_a_index,
  output logic [33:0] bus_a_data,
  output logic [3:0]  bus_b_valid,
  output logic [1:0]  bus_b_kind,
  output logic [2:0]  bus_b_index,
  output logic [33:0] bus_b_data
);

  localparam logic [5:0] MARKER_CYCLE = 6'(vtx_pkg::BUS_LATENCY - 1);

  logic [3:0] outer_column;

  always_comb begin
    for (int j = 0; j < vtx_pkg::COLUMNS; j++) begin
      outer_column[j] = outer_word_valid & (segment_index[4:3] == 2'(j));
    end
  end

  // valids, marker and tile reset
  always_ff @(posedge clk) begin
    bus_reset <= reset;
    if (reset) begin
      bus_frame <= 1'b0;
      bus_a_valid <= 1'b0;
      bus_b_valid <= 4'd0;
    end else begin
      bus_frame <= frame_cycle == MARKER_CYCLE;
      bus_a_valid <= inner_word_valid;
      bus_b_valid <= outer_column | {4{stub_word_valid | config_word_valid}};
    end
  end

  // lane contents
  // Outer words come in even frame cycles, stubs and configuration words in odd ones, so the three
  // never meet on lane B.
  always_ff @(posedge clk) begin
    bus_a_index <= segment_index;
    bus_a_data <= inner_word;
    if (outer_word_valid) begin
      bus_b_kind <= vtx_pkg::KIND_OUTER;
      bus_b_index <= segment_index[2:0];
      bus_b_data <= outer_word;
    end else if (stub_word_valid) begin
      bus_b_kind <= vtx_pkg::KIND_STUB;
      bus_b_index <= stub_index;
      bus_b_data <= {6'd0, stub_word};
    end else begin
      bus_b_kind <= vtx_pkg::KIND_CONFIG;
      bus_b_index <= {1'b0, config_index};
      bus_b_data <= config_word[config_index];
    end
  end

endmodule
