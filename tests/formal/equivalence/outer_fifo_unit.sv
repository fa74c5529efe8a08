// The frame sequencer with the outer write FIFO, wired as in vtx_top. The FIFO's pushes, the other
// FIFOs and the queue head are ports.
module outer_fifo_unit (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        outer_push,
  input  logic [7:0]  outer_push_address,
  input  logic [33:0] outer_push_data,
  output logic        outer_full,

  input  logic        waiting,
  input  logic [2:0]  head_slot,
  input  logic [7:0]  head_number,
  input  logic [5:0]  head_inner_count,
  input  logic [5:0]  head_outer_count,
  input  logic [3:0]  head_stub_count,
  input  logic        inner_holds_head,
  input  logic        stub_holds_head,
  input  logic        inner_empty,
  input  logic [7:0]  inner_head_address,
  input  logic [33:0] inner_head_data,
  input  logic        stub_empty,
  input  logic [5:0]  stub_head_address,
  input  logic [27:0] stub_head_data,

  output logic [5:0]  frame_cycle,
  output logic        take,
  output logic        release_slot,
  output logic        distributing,
  output logic [2:0]  load_slot,
  output logic [7:0]  load_number,
  output logic        inner_pop,
  output logic        stub_pop,
  output logic        inner_ce,
  output logic        inner_we,
  output logic [7:0]  inner_address,
  output logic [33:0] inner_write_data,
  output logic        outer_ce,
  output logic        outer_we,
  output logic [7:0]  outer_address,
  output logic [33:0] outer_write_data,
  output logic        stub_ce,
  output logic        stub_we,
  output logic [5:0]  stub_address,
  output logic [27:0] stub_write_data,
  output logic        inner_word_valid,
  output logic        outer_word_valid,
  output logic [4:0]  segment_index,
  output logic        stub_word_valid,
  output logic [2:0]  stub_index,
  output logic        config_word_valid,
  output logic [1:0]  config_index
);

  logic outer_pop;
  logic outer_empty;
  logic [7:0] outer_head_address;
  logic [33:0] outer_head_data;
  logic outer_holds_head;

  vtx_top_write_fifo #(
    .DEPTH(34),
    .ADDRESS_BITS(8),
    .DATA_BITS(34)
  ) outer_fifo (
    .clk(clk),
    .reset(core_reset),
    .push(outer_push),
    .push_address(outer_push_address),
    .push_data(outer_push_data),
    .full(outer_full),
    .pop(outer_pop),
    .empty(outer_empty),
    .head_address(outer_head_address),
    .head_data(outer_head_data),
    .query_slot(head_slot),
    .holds_slot(outer_holds_head)
  );

  vtx_top_sequencer sequencer (
    .clk(clk),
    .reset(core_reset),
    .frame_cycle(frame_cycle),
    .waiting(waiting),
    .head_slot(head_slot),
    .head_number(head_number),
    .head_inner_count(head_inner_count),
    .head_outer_count(head_outer_count),
    .head_stub_count(head_stub_count),
    .inner_holds_head(inner_holds_head),
    .outer_holds_head(outer_holds_head),
    .stub_holds_head(stub_holds_head),
    .take(take),
    .release_slot(release_slot),
    .distributing(distributing),
    .load_slot(load_slot),
    .load_number(load_number),
    .inner_empty(inner_empty),
    .inner_head_address(inner_head_address),
    .inner_head_data(inner_head_data),
    .inner_pop(inner_pop),
    .outer_empty(outer_empty),
    .outer_head_address(outer_head_address),
    .outer_head_data(outer_head_data),
    .outer_pop(outer_pop),
    .stub_empty(stub_empty),
    .stub_head_address(stub_head_address),
    .stub_head_data(stub_head_data),
    .stub_pop(stub_pop),
    .inner_ce(inner_ce),
    .inner_we(inner_we),
    .inner_address(inner_address),
    .inner_write_data(inner_write_data),
    .outer_ce(outer_ce),
    .outer_we(outer_we),
    .outer_address(outer_address),
    .outer_write_data(outer_write_data),
    .stub_ce(stub_ce),
    .stub_we(stub_we),
    .stub_address(stub_address),
    .stub_write_data(stub_write_data),
    .inner_word_valid(inner_word_valid),
    .outer_word_valid(outer_word_valid),
    .segment_index(segment_index),
    .stub_word_valid(stub_word_valid),
    .stub_index(stub_index),
    .config_word_valid(config_word_valid),
    .config_index(config_index)
  );

endmodule
