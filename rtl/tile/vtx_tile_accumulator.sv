// Vote accumulator of the tile, two banks of 8 x RADIAL_BINS saturating 5-bit counters.
// One bank counts the votes of an event while the other is read out and cleared two bins per cycle.
// The banks swap in drain cycle 0, PAIR_LATENCY + 6 - 2 row cycles after the frame marker, when pair 0
// of the next event reaches the counters. Each radial row of eight bins has a clock gate per bank.
module vtx_tile_accumulator import vtx_pkg::*; #(
  localparam int BIN_BITS = $clog2(TILE_BINS),
  localparam int COUNT_BITS = 5,
  localparam int SATURATED_BITS = 7
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [1:0]                row,
  input  logic                      frame,

  input  logic                      vote_valid,
  input  logic [BIN_BITS-1:0]       vote_bin,

  output logic                      drain_marker,
  output logic [COUNT_BITS-1:0]     drain_even,
  output logic [COUNT_BITS-1:0]     drain_odd,
  output logic [SATURATED_BITS-1:0] saturated
);

  localparam logic [COUNT_BITS-1:0] FULL = '1;

  // drain cycle of local cycle 2, the cycle after the registered marker
  localparam logic [5:0] DRAIN_AFTER_MARKER = 6'(2 - PAIR_LATENCY - 6);

  logic [5:0]            drain_cycle;
  logic                  drain_active;
  logic                  count_bank;
  logic                  running;
  logic [COUNT_BITS-1:0] count [2][TILE_BINS];
  logic                  voted [TILE_BINS];
  logic                  lost;

  // drain cycle and banks
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_cycle <= '0;
      count_bank <= 1'b0;
      running <= 1'b0;
    end else begin
      if (frame) begin
        drain_cycle <= DRAIN_AFTER_MARKER + {3'b0, row, 1'b0};
        running <= 1'b1;
      end else begin
        drain_cycle <= drain_cycle + 6'd1;
      end
      if (drain_cycle == 6'd63) begin
        count_bank <= ~count_bank;
      end
    end
  end

  if (BIN_PAIRS < 64) begin : g_partial_drain
    assign drain_active = (drain_cycle < 6'(BIN_PAIRS));
  end else begin : g_full_drain
    assign drain_active = 1'b1;
  end
  assign drain_marker = running && (drain_cycle == 6'd0);

  // vote decode
  always_comb begin
    lost = 1'b0;
    for (int i = 0; i < TILE_BINS; i++) begin
      voted[i] = vote_valid && (vote_bin == BIN_BITS'(i));
      lost = lost || (voted[i] && (count[count_bank][i] == FULL));
    end
  end

  // counters
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < RADIAL_BINS; group++) begin : g_group
      logic group_clk;
      logic group_voted;
      logic group_cleared;

      assign group_voted = vote_valid && (count_bank == bank) && (vote_bin[BIN_BITS-1:3] == group);
      assign group_cleared = drain_active && (count_bank != bank) && (drain_cycle[5:2] == group);

      vtx_clock_gate group_gate (
        .clk(clk),
        .enable(reset || group_voted || group_cleared),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      for (genvar bin = 8 * group; bin < 8 * group + 8; bin++) begin : g_bin
        logic                  cleared;
        logic                  increment;
        logic [COUNT_BITS-1:0] value;

        assign cleared = drain_active && (count_bank != bank) && (drain_cycle == 6'(bin / 2));
        assign increment = voted[bin] && (count_bank == bank) && (value != FULL);

        always_ff @(posedge group_clk) begin
          if (reset || cleared) begin
            value <= '0;
          end else if (increment) begin
            value <= value + 1'b1;
          end
        end

        assign count[bank][bin] = value;
      end
    end
  end

  // drain read
  // Each bank is read through a binary mux tree on the drain cycle, and the bank is chosen last. An indexed
  // array read here was mapped as a wide shifter of about 3,400 cells, and a loop of compares as a priority
  // chain of about 40 cells in series.
  localparam int TREE_LEVELS = 6;
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  logic [2*COUNT_BITS-1:0] tree [2][TREE_LEVELS+1][TREE_LEAVES];
  logic [2*COUNT_BITS-1:0] bank_pair [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int leaf = 0; leaf < TREE_LEAVES; leaf++) begin
        if (leaf < BIN_PAIRS) begin
          tree[bank][0][leaf] = {count[bank][2*leaf+1], count[bank][2*leaf]};
        end else begin
          tree[bank][0][leaf] = '0;
        end
      end
      for (int level = 0; level < TREE_LEVELS; level++) begin
        for (int node = 0; node < TREE_LEAVES; node++) begin
          if (node < (TREE_LEAVES >> (level + 1))) begin
            tree[bank][level+1][node] = drain_cycle[level] ? tree[bank][level][2*node+1] : tree[bank][level][2*node];
          end else begin
            tree[bank][level+1][node] = '0;
          end
        end
      end
      bank_pair[bank] = tree[bank][TREE_LEVELS][0];
    end
  end

  assign drain_even = drain_active ? bank_pair[~count_bank][COUNT_BITS-1:0] : '0;
  assign drain_odd = drain_active ? bank_pair[~count_bank][2*COUNT_BITS-1:COUNT_BITS] : '0;

  // lost votes of the counting event
  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= '0;
    end else if (drain_cycle == 6'd0) begin
      saturated <= SATURATED_BITS'(lost);
    end else begin
      saturated <= saturated + SATURATED_BITS'(lost);
    end
  end

endmodule
