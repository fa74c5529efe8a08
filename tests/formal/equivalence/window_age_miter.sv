// Event assembler against its mutant whose window age has bit 5 of the increment stuck at 1
module window_age_miter (
  input logic        clk,
  input logic        reset,
  input logic        inner_valid,
  input logic [33:0] inner_data,
  input logic        inner_last,
  input logic        outer_valid,
  input logic [33:0] outer_data,
  input logic        outer_last,
  input logic        stub_valid,
  input logic [27:0] stub_data,
  input logic        stub_last,
  input logic        inner_full,
  input logic        outer_full,
  input logic        stub_full,
  input logic [2:0]  free_slot,
  input logic        buffer_full
);

  logic        initial_equal;
  logic        registers_equal;
  logic        next_equal;
  logic [5:0]  original_age, mutant_age;
  logic        window_active;

  logic        original_inner_push, mutant_inner_push;
  logic [7:0]  original_inner_push_address, mutant_inner_push_address;
  logic [33:0] original_inner_push_data, mutant_inner_push_data;
  logic        original_outer_push, mutant_outer_push;
  logic [7:0]  original_outer_push_address, mutant_outer_push_address;
  logic [33:0] original_outer_push_data, mutant_outer_push_data;
  logic        original_stub_push, mutant_stub_push;
  logic [5:0]  original_stub_push_address, mutant_stub_push_address;
  logic [27:0] original_stub_push_data, mutant_stub_push_data;
  logic        original_close, mutant_close;
  logic        original_accept, mutant_accept;
  logic [2:0]  original_close_slot, mutant_close_slot;
  logic [7:0]  original_close_number, mutant_close_number;
  logic [5:0]  original_close_inner_count, mutant_close_inner_count;
  logic [5:0]  original_close_outer_count, mutant_close_outer_count;
  logic [3:0]  original_close_stub_count, mutant_close_stub_count;
  logic        original_inner_dropped, mutant_inner_dropped;
  logic        original_outer_dropped, mutant_outer_dropped;
  logic        original_stub_dropped, mutant_stub_dropped;

  product copies (
    .clk(clk),
    .reset(reset),
    .inner_valid(inner_valid),
    .inner_data(inner_data),
    .inner_last(inner_last),
    .outer_valid(outer_valid),
    .outer_data(outer_data),
    .outer_last(outer_last),
    .stub_valid(stub_valid),
    .stub_data(stub_data),
    .stub_last(stub_last),
    .inner_full(inner_full),
    .outer_full(outer_full),
    .stub_full(stub_full),
    .free_slot(free_slot),
    .buffer_full(buffer_full),
    .original_inner_push(original_inner_push), .mutant_inner_push(mutant_inner_push),
    .original_inner_push_address(original_inner_push_address), .mutant_inner_push_address(mutant_inner_push_address),
    .original_inner_push_data(original_inner_push_data), .mutant_inner_push_data(mutant_inner_push_data),
    .original_outer_push(original_outer_push), .mutant_outer_push(mutant_outer_push),
    .original_outer_push_address(original_outer_push_address), .mutant_outer_push_address(mutant_outer_push_address),
    .original_outer_push_data(original_outer_push_data), .mutant_outer_push_data(mutant_outer_push_data),
    .original_stub_push(original_stub_push), .mutant_stub_push(mutant_stub_push),
    .original_stub_push_address(original_stub_push_address), .mutant_stub_push_address(mutant_stub_push_address),
    .original_stub_push_data(original_stub_push_data), .mutant_stub_push_data(mutant_stub_push_data),
    .original_close(original_close), .mutant_close(mutant_close),
    .original_accept(original_accept), .mutant_accept(mutant_accept),
    .original_close_slot(original_close_slot), .mutant_close_slot(mutant_close_slot),
    .original_close_number(original_close_number), .mutant_close_number(mutant_close_number),
    .original_close_inner_count(original_close_inner_count), .mutant_close_inner_count(mutant_close_inner_count),
    .original_close_outer_count(original_close_outer_count), .mutant_close_outer_count(mutant_close_outer_count),
    .original_close_stub_count(original_close_stub_count), .mutant_close_stub_count(mutant_close_stub_count),
    .original_inner_dropped(original_inner_dropped), .mutant_inner_dropped(mutant_inner_dropped),
    .original_outer_dropped(original_outer_dropped), .mutant_outer_dropped(mutant_outer_dropped),
    .original_stub_dropped(original_stub_dropped), .mutant_stub_dropped(mutant_stub_dropped),
    .initial_equal(initial_equal),
    .registers_equal(registers_equal),
    .next_equal(next_equal),
    .original_age(original_age),
    .mutant_age(mutant_age),
    .original_window_active(window_active)
  );

  // A core reset is applied before operation (specification, Resets).
  always @* begin
    if ($initstate) begin
      assume (initial_equal);
      assume (reset);
    end
  end

  // The original's age runs from 1 to at most 32 in a window and the mutant's is 32 higher from 2 to
  // 31, so both reach 32 in the same cycle, the only value that the timeout compares.
  always @* begin
    if (!$initstate) begin
      if (window_active) begin
        assert (original_age >= 6'd1 && original_age <= 6'd32);
      end else begin
        assert (original_age <= 6'd1);
      end
      if (window_active && original_age >= 6'd2 && original_age <= 6'd31) begin
        assert (mutant_age == original_age + 6'd32);
      end else begin
        assert (mutant_age == original_age);
      end
    end
    assert (registers_equal);
    assert (next_equal);
    assert ({original_inner_push, original_inner_push_address, original_inner_push_data,
             original_outer_push, original_outer_push_address, original_outer_push_data,
             original_stub_push, original_stub_push_address, original_stub_push_data,
             original_close, original_accept, original_close_slot, original_close_number,
             original_close_inner_count, original_close_outer_count, original_close_stub_count,
             original_inner_dropped, original_outer_dropped, original_stub_dropped}
            == {mutant_inner_push, mutant_inner_push_address, mutant_inner_push_data,
                mutant_outer_push, mutant_outer_push_address, mutant_outer_push_data,
                mutant_stub_push, mutant_stub_push_address, mutant_stub_push_data,
                mutant_close, mutant_accept, mutant_close_slot, mutant_close_number,
                mutant_close_inner_count, mutant_close_outer_count, mutant_close_stub_count,
                mutant_inner_dropped, mutant_outer_dropped, mutant_stub_dropped});
  end

endmodule
