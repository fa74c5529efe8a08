// Per-frame record of the load event (distributed flag, number, threshold), delayed by whole frames
// so that it meets the event's histogram on the chain
module vtx_top_event_info #(
  parameter int DELAY = 165
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] frame_cycle,

  input  logic       distributing,
  input  logic [7:0] load_number,
  input  logic [8:0] threshold,

  output logic       distributed,
  output logic [7:0] number,
  output logic [8:0] event_threshold
);

  // The record of frame F is written at the end of its frame cycle 0, and stage k holds frame F from
  // frame cycle 1 of frame F + k up to frame cycle 0 of frame F + k + 1.
  localparam int STAGE = (DELAY % vtx_pkg::FRAME_CYCLES == 0) ? DELAY / vtx_pkg::FRAME_CYCLES - 1
                                                               : DELAY / vtx_pkg::FRAME_CYCLES;

  logic       stage_distributed [STAGE+1];
  logic [7:0] stage_number [STAGE+1];
  logic [8:0] stage_threshold [STAGE+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k <= STAGE; k++) begin
        stage_distributed[k] <= 1'b0;
      end
    end else if (frame_cycle == 6'd0) begin
      stage_distributed[0] <= distributing;
      for (int k = 1; k <= STAGE; k++) begin
        stage_distributed[k] <= stage_distributed[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle == 6'd0) begin
      stage_number[0] <= load_number;
      stage_threshold[0] <= threshold;
      for (int k = 1; k <= STAGE; k++) begin
        stage_number[k] <= stage_number[k-1];
        stage_threshold[k] <= stage_threshold[k-1];
      end
    end
  end

  assign distributed = stage_distributed[STAGE];
  assign number = stage_number[STAGE];
  assign event_threshold = stage_threshold[STAGE];

endmodule
