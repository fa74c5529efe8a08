// Tile accumulator against its mutant whose lost-vote count has bit 6 stuck at 0
module lost_count_miter (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic [1:0] row,
  input logic       frame,
  input logic       vote_valid,
  input logic [6:0] vote_bin
);

  localparam int BINS = 96;

  logic            initial_equal;
  logic            registers_equal;
  logic            next_equal;
  logic            original_drain_marker, mutant_drain_marker;
  logic [4:0]      original_drain_even, mutant_drain_even;
  logic [4:0]      original_drain_odd, mutant_drain_odd;
  logic [6:0]      original_saturated, mutant_saturated;
  logic [2*BINS*5-1:0] count;
  logic            count_bank;
  logic [5:0]      drain_cycle;

  product copies (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .row(row),
    .frame(frame),
    .vote_valid(vote_valid),
    .vote_bin(vote_bin),
    .original_drain_marker(original_drain_marker), .mutant_drain_marker(mutant_drain_marker),
    .original_drain_even(original_drain_even), .mutant_drain_even(mutant_drain_even),
    .original_drain_odd(original_drain_odd), .mutant_drain_odd(mutant_drain_odd),
    .original_saturated(original_saturated), .mutant_saturated(mutant_saturated),
    .initial_equal(initial_equal),
    .registers_equal(registers_equal),
    .next_equal(next_equal),
    .original_count(count),
    .original_count_bank(count_bank),
    .original_drain_cycle(drain_cycle)
  );

  // frame schedule, as in the accumulator clear proofs
  // The induction is run as bounded checks: the base task from the start state, the step task from any
  // state that meets the invariants, so there the wrapper's own registers start free as well.
`ifdef STEP
  `define INVARIANT(property) if ($initstate) assume (property); else assert (property)
  reg       phase_known;
  reg [5:0] since;
  reg [6:0] after_reset;
`else
  `define INVARIANT(property) if (!$initstate) assert (property)
  reg       phase_known = 1'b0;
  reg [5:0] since = 6'd0;
  reg [6:0] after_reset = 7'd0;
`endif
  reg [1:0] first_row;

  always @(posedge clk) begin
    first_row <= row;
    if (reset) begin
      phase_known <= 1'b0;
      after_reset <= 7'd0;
    end else begin
      if (frame) begin
        phase_known <= 1'b1;
        since <= 6'd0;
      end else begin
        since <= since + 6'd1;
      end
      if (after_reset != 7'd127) begin
        after_reset <= after_reset + 7'd1;
      end
    end
  end

  always @* begin
`ifndef STEP
    if ($initstate) begin
      assume (initial_equal);
      assume (reset);
    end
`endif
    if (!$initstate) begin
      assume (row == first_row);
    end
    if (!reset) begin
      if (phase_known) begin
        assume (frame == (since == 6'd63));
      end else if (after_reset >= 7'd62) begin
        assume (frame);
      end
    end
  end

  // cycles since the lost-vote count last restarted, at drain cycle 0 or a reset
`ifdef STEP
  reg [6:0] window;
`else
  reg [6:0] window = 7'd0;
`endif

  always @(posedge clk) begin
    if (reset) begin
      window <= 7'd0;
    end else if (drain_cycle == 6'd0) begin
      window <= 7'd1;
    end else if (window != 7'd127) begin
      window <= window + 7'd1;
    end
  end

  // votes of the window, restarted with the lost-vote count
`ifdef STEP
  reg [6:0] votes;
`else
  reg [6:0] votes = 7'd0;
`endif

  always @(posedge clk) begin
    if (reset) begin
      votes <= 7'd0;
    end else if (drain_cycle == 6'd0) begin
      votes <= 7'(vote_valid);
    end else if (votes != 7'd127) begin
      votes <= votes + 7'(vote_valid);
    end
  end

  function automatic logic [4:0] bin_count(input logic [2*BINS*5-1:0] counts, input int bank, input int bin);
    bin_count = counts[(2*BINS-1-(bank*BINS+bin))*5 +: 5];
  endfunction

  // A vote is counted in its bin or lost, and only a bin at 31 loses one. So a bin's count and the lost
  // votes are disjoint parts of the window's votes, and once a vote is lost the window has had 31 more.
  // The window lasts at most 82 cycles (the first one after a reset, stretched by the first marker), so
  // the lost-vote count stays at 51 or below and bit 6 is never set.
  always @* begin
    if (phase_known) begin
      `INVARIANT(drain_cycle == 6'(6'd45 + {row, 1'b0} + since));
      if (drain_cycle == 6'd0) begin
        `INVARIANT(window <= 7'd82);
      end else begin
        `INVARIANT(7'(window) <= 7'(drain_cycle) + 7'd18 - 7'({row, 1'b0}));
      end
    end else begin
      `INVARIANT(!count_bank && after_reset <= 7'd62 && drain_cycle == after_reset[5:0]);
      `INVARIANT(window == after_reset);
    end
    for (int i = 0; i < BINS; i++) begin
      if (!phase_known || drain_cycle > 6'(i / 2)) begin
        `INVARIANT((count_bank ? bin_count(count, 0, i) : bin_count(count, 1, i)) == 5'd0);
      end
    end
    `INVARIANT(votes <= window);
    for (int i = 0; i < BINS; i++) begin
      if (drain_cycle == 6'd0) begin
        `INVARIANT((count_bank ? bin_count(count, 1, i) : bin_count(count, 0, i)) == 5'd0);
      end
      `INVARIANT(7'(count_bank ? bin_count(count, 1, i) : bin_count(count, 0, i)) + original_saturated <= votes);
    end
    if (original_saturated != 7'd0) begin
      `INVARIANT(original_saturated + 7'd31 <= votes);
    end
    `INVARIANT(original_saturated <= 7'd51);
  end

  always @* begin
`ifdef STEP
    if ($initstate) begin
      assume (registers_equal);
      assume (next_equal);
    end else begin
      assert (registers_equal);
      assert (next_equal);
    end
`else
    assert (registers_equal);
    assert (next_equal);
`endif
    assert ({original_drain_marker, original_drain_even, original_drain_odd, original_saturated}
            == {mutant_drain_marker, mutant_drain_even, mutant_drain_odd, mutant_saturated});
  end

endmodule
