// The top from the link rows to the column bus, wired as in vtx_top. The station write FIFOs and SRAMs,
// the active configuration and the tiles lie outside, so their signals are ports.
module stub_buffer_unit (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        inner_valid,
  input  logic [33:0] inner_data,
  input  logic        inner_last,
  input  logic        outer_valid,
  input  logic [33:0] outer_data,
  input  logic        outer_last,
  input  logic        stub_valid,
  input  logic [27:0] stub_data,
  input  logic        stub_last,

  output logic        close,
  output logic        accept,
  output logic        inner_dropped,
  output logic        outer_dropped,
  output logic        stub_dropped,

  output logic        inner_push,
  output logic [7:0]  inner_push_address,
  output logic [33:0] inner_push_data,
  input  logic        inner_full,
  output logic        inner_pop,
  input  logic        inner_empty,
  input  logic [7:0]  inner_head_address,
  input  logic [33:0] inner_head_data,
  input  logic        inner_holds_head,
  output logic        outer_push,
  output logic [7:0]  outer_push_address,
  output logic [33:0] outer_push_data,
  input  logic        outer_full,
  output logic        outer_pop,
  input  logic        outer_empty,
  input  logic [7:0]  outer_head_address,
  input  logic [33:0] outer_head_data,
  input  logic        outer_holds_head,
  output logic [2:0]  head_slot,

  output logic [5:0]  frame_cycle,
  output logic        distributing,
  output logic [7:0]  load_number,

  output logic        inner_ce,
  output logic        inner_we,
  output logic [7:0]  inner_address,
  output logic [33:0] inner_write_data,
  input  logic [33:0] inner_read_data,
  output logic        outer_ce,
  output logic        outer_we,
  output logic [7:0]  outer_address,
  output logic [33:0] outer_write_data,
  input  logic [33:0] outer_read_data,

  input  logic [33:0] config_word_0,
  input  logic [33:0] config_word_1,
  input  logic [33:0] config_word_2,
  input  logic [33:0] config_word_3,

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

  logic stub_full;
  logic stub_push;
  logic [5:0] stub_push_address;
  logic [27:0] stub_push_data;
  logic stub_pop;
  logic stub_empty;
  logic [5:0] stub_head_address;
  logic [27:0] stub_head_data;
  logic stub_holds_head;

  logic [2:0] close_slot;
  logic [7:0] close_number;
  logic [5:0] close_inner_count;
  logic [5:0] close_outer_count;
  logic [3:0] close_stub_count;
  logic [2:0] free_slot;
  logic buffer_full;
  logic waiting;
  logic [7:0] head_number;
  logic [5:0] head_inner_count;
  logic [5:0] head_outer_count;
  logic [3:0] head_stub_count;

  logic take;
  logic release_slot;
  logic [2:0] load_slot;
  logic stub_ce;
  logic stub_we;
  logic [5:0] stub_address;
  logic [27:0] stub_write_data;
  logic [27:0] stub_read_data;
  logic inner_word_valid;
  logic outer_word_valid;
  logic [4:0] segment_index;
  logic stub_word_valid;
  logic [2:0] stub_index;
  logic config_word_valid;
  logic [1:0] config_index;
  logic [33:0] config_word [vtx_pkg::CONFIG_WORDS];

  assign config_word[0] = config_word_0;
  assign config_word[1] = config_word_1;
  assign config_word[2] = config_word_2;
  assign config_word[3] = config_word_3;

  vtx_top_assembler assembler (
    .clk(clk),
    .reset(core_reset),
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
    .inner_push(inner_push),
    .inner_push_address(inner_push_address),
    .inner_push_data(inner_push_data),
    .outer_push(outer_push),
    .outer_push_address(outer_push_address),
    .outer_push_data(outer_push_data),
    .stub_push(stub_push),
    .stub_push_address(stub_push_address),
    .stub_push_data(stub_push_data),
    .free_slot(free_slot),
    .buffer_full(buffer_full),
    .close(close),
    .accept(accept),
    .close_slot(close_slot),
    .close_number(close_number),
    .close_inner_count(close_inner_count),
    .close_outer_count(close_outer_count),
    .close_stub_count(close_stub_count),
    .inner_dropped(inner_dropped),
    .outer_dropped(outer_dropped),
    .stub_dropped(stub_dropped)
  );

  vtx_top_slot_table slot_table (
    .clk(clk),
    .reset(core_reset),
    .close(close),
    .accept(accept),
    .close_slot(close_slot),
    .close_number(close_number),
    .close_inner_count(close_inner_count),
    .close_outer_count(close_outer_count),
    .close_stub_count(close_stub_count),
    .free_slot(free_slot),
    .buffer_full(buffer_full),
    .distributing(distributing),
    .take(take),
    .release_slot(release_slot),
    .released_slot(load_slot),
    .waiting(waiting),
    .head_slot(head_slot),
    .head_number(head_number),
    .head_inner_count(head_inner_count),
    .head_outer_count(head_outer_count),
    .head_stub_count(head_stub_count)
  );

  vtx_top_write_fifo #(
    .DEPTH(16),
    .ADDRESS_BITS(6),
    .DATA_BITS(28)
  ) stub_fifo (
    .clk(clk),
    .reset(core_reset),
    .push(stub_push),
    .push_address(stub_push_address),
    .push_data(stub_push_data),
    .full(stub_full),
    .pop(stub_pop),
    .empty(stub_empty),
    .head_address(stub_head_address),
    .head_data(stub_head_data),
    .query_slot(head_slot),
    .holds_slot(stub_holds_head)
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

  vtx_sram_64x28 stub_sram (
    .clk(clk),
    .ce_in(stub_ce),
    .we_in(stub_we),
    .addr_in(stub_address),
    .wd_in(stub_write_data),
    .rd_out(stub_read_data)
  );

  vtx_top_bus_driver bus_driver (
    .clk(clk),
    .reset(core_reset),
    .frame_cycle(frame_cycle),
    .inner_word_valid(inner_word_valid),
    .outer_word_valid(outer_word_valid),
    .segment_index(segment_index),
    .stub_word_valid(stub_word_valid),
    .stub_index(stub_index),
    .config_word_valid(config_word_valid),
    .config_index(config_index),
    .inner_word(inner_read_data),
    .outer_word(outer_read_data),
    .stub_word(stub_read_data),
    .config_word(config_word),
    .bus_frame(bus_frame),
    .bus_reset(bus_reset),
    .bus_a_valid(bus_a_valid),
    .bus_a_index(bus_a_index),
    .bus_a_data(bus_a_data),
    .bus_b_valid(bus_b_valid),
    .bus_b_kind(bus_b_kind),
    .bus_b_index(bus_b_index),
    .bus_b_data(bus_b_data)
  );

endmodule
