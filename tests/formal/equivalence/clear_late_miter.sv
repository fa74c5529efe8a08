// Tile accumulator against a mutant that clears one bin of the draining bank in another drain cycle.
// CLEAR_INVERTED selects the mutant of bin 1 of bank 1 (cleared in drain cycles 1 to 47), and the
// default is bin 29 of bank 0 (cleared in drain cycle 15).
module clear_late_miter (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic [1:0] row,
  input logic       frame,
  input logic       vote_valid,
  input logic [6:0] vote_bin
);

`ifdef CLEAR_INVERTED
  localparam logic       DRAINING = 1'b0;
  localparam logic [5:0] CLEAR = 6'd0;
  localparam logic [5:0] LATE = 6'd1;
`else
  localparam logic       DRAINING = 1'b1;
  localparam logic [5:0] CLEAR = 6'd14;
  localparam logic [5:0] LATE = 6'd15;
`endif

  logic       initial_equal;
  logic       registers_equal;
  logic       next_equal;
  logic       original_drain_marker, mutant_drain_marker;
  logic [4:0] original_drain_even, mutant_drain_even;
  logic [4:0] original_drain_odd, mutant_drain_odd;
  logic [6:0] original_saturated, mutant_saturated;
  logic [4:0] original_value, mutant_value;
  logic       count_bank;
  logic [5:0] drain_cycle;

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
`ifdef CLEAR_INVERTED
    .original_g_bank_1_g_group_0_g_bin_1_value(original_value),
    .mutant_g_bank_1_g_group_0_g_bin_1_value(mutant_value),
`else
    .original_g_bank_0_g_group_3_g_bin_29_value(original_value),
    .mutant_g_bank_0_g_group_3_g_bin_29_value(mutant_value),
`endif
    .original_count_bank(count_bank),
    .original_drain_cycle(drain_cycle)
  );

  // frame schedule
  // The frame counter of the top starts when the core reset ends and sends a marker every 64 cycles
  // (specification, Distribution), and the marker reaches a tile a few cycles after its reset ends.
  // We assume that the first marker after a reset comes within 63 cycles and the others exactly every
  // 64. The core reset is also applied at power-up (specification, Resets), and the tile's row is fixed.
  reg       phase_known = 1'b0;
  reg [5:0] since = 6'd0;
  reg [6:0] after_reset = 7'd0;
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
    if ($initstate) begin
      assume (initial_equal);
      assume (reset);
    end else begin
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

  // The drain cycle runs on without a jump once the first marker has set it. Before that the first
  // bank counts, and the other holds the zeros of the reset. So the draining bank's bin is cleared one
  // drain cycle apart, both after it was read and before the bank counts again.
  always @* begin
    if (!$initstate) begin
      if (phase_known) begin
        assert (drain_cycle == 6'(6'd45 + {row, 1'b0} + since));
        if (count_bank == DRAINING && drain_cycle > CLEAR) begin
          assert (original_value == 5'd0);
        end
        if (count_bank == DRAINING && drain_cycle > LATE) begin
          assert (mutant_value == 5'd0);
        end
      end else begin
        assert (!count_bank && after_reset <= 7'd62 && drain_cycle == after_reset[5:0]);
        if (count_bank == DRAINING) begin
          assert (original_value == 5'd0 && mutant_value == 5'd0);
        end
      end
      assert (mutant_value == original_value
              || (count_bank == DRAINING && drain_cycle == LATE && original_value == 5'd0));
    end
    assert (registers_equal);
    assert (next_equal);
    assert ({original_drain_marker, original_drain_even, original_drain_odd, original_saturated}
            == {mutant_drain_marker, mutant_drain_even, mutant_drain_odd, mutant_saturated});
  end

endmodule
