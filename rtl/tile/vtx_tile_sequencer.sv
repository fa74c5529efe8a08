// Frame phase, buffer halves and pair issue of the tile.
// The phase counter follows the local cycle of the frame and is set from the registered frame marker,
// which is seen in local cycle 1. In phase p of the processing frame, pair p (inner segment p / 8, outer
// segment p mod 8) of the processing half is read and registered into the pipe with its half index.
module vtx_tile_sequencer import vtx_pkg::*; (
  input  logic                    clk,
  input  logic                    pipe_clk,
  input  logic                    reset,
  input  logic                    frame,

  input  logic [SEGMENT_BITS-1:0] inner [2][8],
  input  logic                    inner_valid [2][8],
  input  logic [SEGMENT_BITS-1:0] outer [2][8],
  input  logic                    outer_valid [2][8],
  input  logic [1:0]              seg_qmin [2],
  input  logic                    masked [2],

  output logic [5:0]              phase,
  output logic                    load_half,
  output logic                    process_masked,

  output logic                    pair_valid,
  output logic                    pair_half,
  output logic [11:0]             pair_r1,
  output logic [9:0]              pair_c1,
  output logic [9:0]              pair_s1,
  output logic [11:0]             pair_r2,
  output logic [9:0]              pair_c2,
  output logic [9:0]              pair_s2
);

  logic                    process_half;
  logic [2:0]              inner_index;
  logic [2:0]              outer_index;
  logic [SEGMENT_BITS-1:0] inner_word;
  logic [SEGMENT_BITS-1:0] outer_word;
  logic                    quality_ok;
  logic                    issue_valid;

  // frame phase and halves
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      load_half <= 1'b1;
      process_half <= 1'b0;
    end else begin
      if (frame) begin
        phase <= 6'd2;
        load_half <= ~load_half;
      end else begin
        phase <= phase + 6'd1;
      end
      if (phase == 6'd63) begin
        process_half <= load_half;
      end
    end
  end

  assign process_masked = masked[process_half];

  // pair issue
  assign inner_index = phase[5:3];
  assign outer_index = phase[2:0];
  assign inner_word = inner[process_half][inner_index];
  assign outer_word = outer[process_half][outer_index];

  assign quality_ok = (inner_word[1:0] >= seg_qmin[process_half]) && (outer_word[1:0] >= seg_qmin[process_half]);
  assign issue_valid = inner_valid[process_half][inner_index] && outer_valid[process_half][outer_index]
                       && !process_masked && quality_ok;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= issue_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    pair_half <= process_half;
    pair_r1 <= inner_word[33:22];
    pair_c1 <= inner_word[21:12];
    pair_s1 <= inner_word[11:2];
    pair_r2 <= outer_word[33:22];
    pair_c2 <= outer_word[21:12];
    pair_s2 <= outer_word[11:2];
  end

endmodule
