// Sequencer and outer write FIFO against the mutant that writes FIFO entry 7 whenever the write
// pointer is at it, with or without a push
module fifo_entry_miter (
  input logic clk,
  input logic core_reset,
  input logic outer_push,
  input logic [7:0] outer_push_address,
  input logic [33:0] outer_push_data,
  input logic waiting,
  input logic [2:0] head_slot,
  input logic [7:0] head_number,
  input logic [5:0] head_inner_count,
  input logic [5:0] head_outer_count,
  input logic [3:0] head_stub_count,
  input logic inner_holds_head,
  input logic stub_holds_head,
  input logic inner_empty,
  input logic [7:0] inner_head_address,
  input logic [33:0] inner_head_data,
  input logic stub_empty,
  input logic [5:0] stub_head_address,
  input logic [27:0] stub_head_data
);

  localparam int DEPTH = 34;

  logic initial_equal;
  logic registers_equal;
  logic next_equal;
  logic original_outer_full, mutant_outer_full;
  logic [5:0] original_frame_cycle, mutant_frame_cycle;
  logic original_take, mutant_take;
  logic original_release_slot, mutant_release_slot;
  logic original_distributing, mutant_distributing;
  logic [2:0] original_load_slot, mutant_load_slot;
  logic [7:0] original_load_number, mutant_load_number;
  logic original_inner_pop, mutant_inner_pop;
  logic original_stub_pop, mutant_stub_pop;
  logic original_inner_ce, mutant_inner_ce;
  logic original_inner_we, mutant_inner_we;
  logic [7:0] original_inner_address, mutant_inner_address;
  logic [33:0] original_inner_write_data, mutant_inner_write_data;
  logic original_outer_ce, mutant_outer_ce;
  logic original_outer_we, mutant_outer_we;
  logic [7:0] original_outer_address, mutant_outer_address;
  logic [33:0] original_outer_write_data, mutant_outer_write_data;
  logic original_stub_ce, mutant_stub_ce;
  logic original_stub_we, mutant_stub_we;
  logic [5:0] original_stub_address, mutant_stub_address;
  logic [27:0] original_stub_write_data, mutant_stub_write_data;
  logic original_inner_word_valid, mutant_inner_word_valid;
  logic original_outer_word_valid, mutant_outer_word_valid;
  logic [4:0] original_segment_index, mutant_segment_index;
  logic original_stub_word_valid, mutant_stub_word_valid;
  logic [2:0] original_stub_index, mutant_stub_index;
  logic original_config_word_valid, mutant_config_word_valid;
  logic [1:0] original_config_index, mutant_config_index;
  logic [DEPTH*8-1:0]  original_entry_address, mutant_entry_address;
  logic [DEPTH*34-1:0] original_entry_data, mutant_entry_data;
  logic [DEPTH-1:0]    occupied;
  logic [5:0]          read_pointer;
  logic [5:0]          write_pointer;
  logic [5:0]          count;

  product copies (
    .clk(clk),
    .core_reset(core_reset),
    .outer_push(outer_push),
    .outer_push_address(outer_push_address),
    .outer_push_data(outer_push_data),
    .waiting(waiting),
    .head_slot(head_slot),
    .head_number(head_number),
    .head_inner_count(head_inner_count),
    .head_outer_count(head_outer_count),
    .head_stub_count(head_stub_count),
    .inner_holds_head(inner_holds_head),
    .stub_holds_head(stub_holds_head),
    .inner_empty(inner_empty),
    .inner_head_address(inner_head_address),
    .inner_head_data(inner_head_data),
    .stub_empty(stub_empty),
    .stub_head_address(stub_head_address),
    .stub_head_data(stub_head_data),
    .original_outer_full(original_outer_full), .mutant_outer_full(mutant_outer_full),
    .original_frame_cycle(original_frame_cycle), .mutant_frame_cycle(mutant_frame_cycle),
    .original_take(original_take), .mutant_take(mutant_take),
    .original_release_slot(original_release_slot), .mutant_release_slot(mutant_release_slot),
    .original_distributing(original_distributing), .mutant_distributing(mutant_distributing),
    .original_load_slot(original_load_slot), .mutant_load_slot(mutant_load_slot),
    .original_load_number(original_load_number), .mutant_load_number(mutant_load_number),
    .original_inner_pop(original_inner_pop), .mutant_inner_pop(mutant_inner_pop),
    .original_stub_pop(original_stub_pop), .mutant_stub_pop(mutant_stub_pop),
    .original_inner_ce(original_inner_ce), .mutant_inner_ce(mutant_inner_ce),
    .original_inner_we(original_inner_we), .mutant_inner_we(mutant_inner_we),
    .original_inner_address(original_inner_address), .mutant_inner_address(mutant_inner_address),
    .original_inner_write_data(original_inner_write_data), .mutant_inner_write_data(mutant_inner_write_data),
    .original_outer_ce(original_outer_ce), .mutant_outer_ce(mutant_outer_ce),
    .original_outer_we(original_outer_we), .mutant_outer_we(mutant_outer_we),
    .original_outer_address(original_outer_address), .mutant_outer_address(mutant_outer_address),
    .original_outer_write_data(original_outer_write_data), .mutant_outer_write_data(mutant_outer_write_data),
    .original_stub_ce(original_stub_ce), .mutant_stub_ce(mutant_stub_ce),
    .original_stub_we(original_stub_we), .mutant_stub_we(mutant_stub_we),
    .original_stub_address(original_stub_address), .mutant_stub_address(mutant_stub_address),
    .original_stub_write_data(original_stub_write_data), .mutant_stub_write_data(mutant_stub_write_data),
    .original_inner_word_valid(original_inner_word_valid), .mutant_inner_word_valid(mutant_inner_word_valid),
    .original_outer_word_valid(original_outer_word_valid), .mutant_outer_word_valid(mutant_outer_word_valid),
    .original_segment_index(original_segment_index), .mutant_segment_index(mutant_segment_index),
    .original_stub_word_valid(original_stub_word_valid), .mutant_stub_word_valid(mutant_stub_word_valid),
    .original_stub_index(original_stub_index), .mutant_stub_index(mutant_stub_index),
    .original_config_word_valid(original_config_word_valid), .mutant_config_word_valid(mutant_config_word_valid),
    .original_config_index(original_config_index), .mutant_config_index(mutant_config_index),
    .original_outer_fifo_entry_address(original_entry_address),
    .mutant_outer_fifo_entry_address(mutant_entry_address),
    .original_outer_fifo_entry_data(original_entry_data),
    .mutant_outer_fifo_entry_data(mutant_entry_data),
    .original_outer_fifo_occupied(occupied),
    .original_outer_fifo_read_pointer(read_pointer),
    .original_outer_fifo_write_pointer(write_pointer),
    .original_outer_fifo_count(count),
    .initial_equal(initial_equal),
    .registers_equal(registers_equal),
    .next_equal(next_equal)
  );

  // A core reset is applied before operation (specification, Resets).
  always @* begin
    if ($initstate) begin
      assume (initial_equal);
      assume (core_reset);
    end
  end

  // The FIFO pops in every odd frame cycle and fills by one word a cycle at most, so it is full only
  // in an odd cycle, when its head leaves. Entry 7 is then written as it leaves, and at other times
  // only while it is free. Unpacked arrays are flattened with element 0 in the most significant bits.
  always @* begin
    if (!$initstate) begin
      assert (count <= 6'd34);
      assert (read_pointer < 6'd34 && write_pointer < 6'd34);
      if (!original_frame_cycle[0]) begin
        assert (count <= 6'd33);
      end
      assert (write_pointer == 6'((7'(read_pointer) + 7'(count)) % 7'd34));
      for (int i = 0; i < DEPTH; i++) begin
        assert (occupied[i] == (((7'(i) + 7'd34 - 7'(read_pointer)) % 7'd34) < 7'(count)));
        if (occupied[i]) begin
          assert (original_entry_address[(DEPTH-1-i)*8 +: 8] == mutant_entry_address[(DEPTH-1-i)*8 +: 8]);
          assert (original_entry_data[(DEPTH-1-i)*34 +: 34] == mutant_entry_data[(DEPTH-1-i)*34 +: 34]);
        end
      end
    end
  end

  // The station SRAM model ignores its address while ce_in is low and its write data while we_in is low.
  always @* begin
    if (original_outer_ce) begin
      assert (original_outer_address == mutant_outer_address);
      if (original_outer_we) begin
        assert (original_outer_write_data == mutant_outer_write_data);
      end
    end
    assert (registers_equal);
    assert (next_equal);
    assert ({original_outer_full, original_frame_cycle, original_take, original_release_slot,
             original_distributing, original_load_slot, original_load_number, original_inner_pop,
             original_stub_pop, original_inner_ce, original_inner_we, original_inner_address,
             original_inner_write_data, original_outer_ce, original_outer_we, original_stub_ce,
             original_stub_we, original_stub_address, original_stub_write_data,
             original_inner_word_valid, original_outer_word_valid, original_segment_index,
             original_stub_word_valid, original_stub_index, original_config_word_valid,
             original_config_index}
            == {mutant_outer_full, mutant_frame_cycle, mutant_take, mutant_release_slot,
                mutant_distributing, mutant_load_slot, mutant_load_number, mutant_inner_pop,
                mutant_stub_pop, mutant_inner_ce, mutant_inner_we, mutant_inner_address,
                mutant_inner_write_data, mutant_outer_ce, mutant_outer_we, mutant_stub_ce,
                mutant_stub_we, mutant_stub_address, mutant_stub_write_data,
                mutant_inner_word_valid, mutant_outer_word_valid, mutant_segment_index,
                mutant_stub_word_valid, mutant_stub_index, mutant_config_word_valid,
                mutant_config_index});
  end

endmodule
