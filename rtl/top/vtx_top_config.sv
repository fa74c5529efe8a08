// Active configuration, loaded from the staged registers at a frame start after a commit
module vtx_top_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_reset,
  input  logic [5:0]  frame_cycle,

  input  logic        commit_request,
  output logic        commit_acknowledge,
  input  logic [11:0] staged_x_min,
  input  logic [11:0] staged_x_max,
  input  logic [11:0] staged_y_min,
  input  logic [11:0] staged_y_max,
  input  logic [7:0]  staged_win_x,
  input  logic [7:0]  staged_win_y,
  input  logic [1:0]  staged_seg_qmin,
  input  logic [3:0]  staged_stub_qmin,
  input  logic [11:0] staged_x_origin,
  input  logic [3:0]  staged_r_shift,
  input  logic [11:0] staged_y_origin,
  input  logic [3:0]  staged_t_shift,
  input  logic [15:0] staged_tile_mask,
  input  logic [8:0]  staged_threshold,

  output logic [33:0] config_word [vtx_pkg::CONFIG_WORDS],
  output logic [8:0]  threshold
);

  logic commit;
  logic [11:0] x_min;
  logic [11:0] x_max;
  logic [11:0] y_min;
  logic [11:0] y_max;
  logic [7:0] win_x;
  logic [7:0] win_y;
  logic [1:0] seg_qmin;
  logic [3:0] stub_qmin;
  logic [11:0] x_origin;
  logic [3:0] r_shift;
  logic [11:0] y_origin;
  logic [3:0] t_shift;
  logic [15:0] tile_mask;

  // commit handshake
  // The request toggles in the register domain and the acknowledge here. The register domain's reset
  // blocks the commit and clears the acknowledge, because the staged set is being reset.
  assign commit = (frame_cycle == 6'd63) & (commit_request ^ commit_acknowledge) & ~axi_reset;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      commit_acknowledge <= 1'b0;
    end else if (commit && !reset) begin
      commit_acknowledge <= ~commit_acknowledge;
    end
  end

  // active set
  always_ff @(posedge clk) begin
    if (reset) begin
      x_min <= 12'h800;
      x_max <= 12'h7ff;
      y_min <= 12'h800;
      y_max <= 12'h7ff;
      win_x <= 8'hff;
      win_y <= 8'hff;
      seg_qmin <= 2'd0;
      stub_qmin <= 4'd0;
      x_origin <= 12'h000;
      r_shift <= 4'd6;
      y_origin <= 12'hf00;
      t_shift <= 4'd6;
      tile_mask <= 16'd0;
      threshold <= 9'd1;
    end else if (commit) begin
      x_min <= staged_x_min;
      x_max <= staged_x_max;
      y_min <= staged_y_min;
      y_max <= staged_y_max;
      win_x <= staged_win_x;
      win_y <= staged_win_y;
      seg_qmin <= staged_seg_qmin;
      stub_qmin <= staged_stub_qmin;
      x_origin <= staged_x_origin;
      r_shift <= staged_r_shift;
      y_origin <= staged_y_origin;
      t_shift <= staged_t_shift;
      tile_mask <= staged_tile_mask;
      threshold <= staged_threshold;
    end
  end

  // words on lane B
  assign config_word[0] = {x_min, x_max, win_x, seg_qmin};
  assign config_word[1] = {y_min, y_max, win_y, 2'b00};
  assign config_word[2] = {x_origin, y_origin, r_shift, t_shift, 2'b00};
  assign config_word[3] = {tile_mask, stub_qmin, 14'd0};

endmodule
