// Link rows to column bus against the mutant whose stub SRAM write enable is stuck at 1.
// The mutant also writes the stub FIFO's head word in every read cycle, so only the SRAM words and the
// read register may differ. We show that a word can differ only while no read of it can come before
// its next write: it belongs to a free slot, to a word beyond its event's stub count, to a word already
// read in the load frame, or to a word whose write is still in the FIFO or on its way to the SRAM.
module stub_write_enable_miter (
  input logic        clk,
  input logic        core_reset,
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
  input logic        inner_empty,
  input logic [7:0]  inner_head_address,
  input logic [33:0] inner_head_data,
  input logic        inner_holds_head,
  input logic        outer_full,
  input logic        outer_empty,
  input logic [7:0]  outer_head_address,
  input logic [33:0] outer_head_data,
  input logic        outer_holds_head,
  input logic [33:0] inner_read_data,
  input logic [33:0] outer_read_data,
  input logic [33:0] config_word_0,
  input logic [33:0] config_word_1,
  input logic [33:0] config_word_2,
  input logic [33:0] config_word_3
);

  localparam int WORDS = 64;
  localparam int SLOTS = 8;
  localparam int FIFO_DEPTH = 16;

  logic initial_equal;
  logic registers_equal;
  logic next_equal;

  // unit outputs of both copies
  logic        original_close, mutant_close;
  logic        original_accept, mutant_accept;
  logic        original_inner_dropped, mutant_inner_dropped;
  logic        original_outer_dropped, mutant_outer_dropped;
  logic        original_stub_dropped, mutant_stub_dropped;
  logic        original_inner_push, mutant_inner_push;
  logic [7:0]  original_inner_push_address, mutant_inner_push_address;
  logic [33:0] original_inner_push_data, mutant_inner_push_data;
  logic        original_inner_pop, mutant_inner_pop;
  logic        original_outer_push, mutant_outer_push;
  logic [7:0]  original_outer_push_address, mutant_outer_push_address;
  logic [33:0] original_outer_push_data, mutant_outer_push_data;
  logic        original_outer_pop, mutant_outer_pop;
  logic [2:0]  original_head_slot, mutant_head_slot;
  logic [5:0]  original_frame_cycle, mutant_frame_cycle;
  logic        original_distributing, mutant_distributing;
  logic [7:0]  original_load_number, mutant_load_number;
  logic        original_inner_ce, mutant_inner_ce;
  logic        original_inner_we, mutant_inner_we;
  logic [7:0]  original_inner_address, mutant_inner_address;
  logic [33:0] original_inner_write_data, mutant_inner_write_data;
  logic        original_outer_ce, mutant_outer_ce;
  logic        original_outer_we, mutant_outer_we;
  logic [7:0]  original_outer_address, mutant_outer_address;
  logic [33:0] original_outer_write_data, mutant_outer_write_data;
  logic        original_bus_frame, mutant_bus_frame;
  logic        original_bus_reset, mutant_bus_reset;
  logic        original_bus_a_valid, mutant_bus_a_valid;
  logic [4:0]  original_bus_a_index, mutant_bus_a_index;
  logic [33:0] original_bus_a_data, mutant_bus_a_data;
  logic [3:0]  original_bus_b_valid, mutant_bus_b_valid;
  logic [1:0]  original_bus_b_kind, mutant_bus_b_kind;
  logic [2:0]  original_bus_b_index, mutant_bus_b_index;
  logic [33:0] original_bus_b_data, mutant_bus_b_data;

  // state of the original copy, which the mutant shares outside the SRAM words and the read register
  logic [WORDS*28-1:0]    original_memory, mutant_memory;
  logic [27:0]            original_read_word, mutant_read_word;
  logic [5:0]             frame_cycle;
  logic                   distributing;
  logic [2:0]             load_slot;
  logic [3:0]             load_stub_count;
  logic                   head_ready;
  logic                   read_pending;
  logic                   sram_enable;
  logic                   sram_write;
  logic [5:0]             sram_address;
  logic                   stub_word_valid;
  logic                   holds_head;
  logic                   waiting;
  logic [SLOTS-1:0]       busy;
  logic [SLOTS*27-1:0]    queue;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [3:0]             queued_count;
  logic [2:0]             open_slot;
  logic [2:0]             next_slot;
  logic [3:0]             open_count;
  logic [3:0]             next_count;
  logic [FIFO_DEPTH*6-1:0] fifo_address;
  logic [FIFO_DEPTH-1:0]  fifo_occupied;
  logic [3:0]             fifo_read_pointer;
  logic [3:0]             fifo_write_pointer;
  logic [4:0]             fifo_count;

  product copies (
    .clk(clk),
    .core_reset(core_reset),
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
    .inner_empty(inner_empty),
    .inner_head_address(inner_head_address),
    .inner_head_data(inner_head_data),
    .inner_holds_head(inner_holds_head),
    .outer_full(outer_full),
    .outer_empty(outer_empty),
    .outer_head_address(outer_head_address),
    .outer_head_data(outer_head_data),
    .outer_holds_head(outer_holds_head),
    .inner_read_data(inner_read_data),
    .outer_read_data(outer_read_data),
    .config_word_0(config_word_0),
    .config_word_1(config_word_1),
    .config_word_2(config_word_2),
    .config_word_3(config_word_3),
    .original_close(original_close), .mutant_close(mutant_close),
    .original_accept(original_accept), .mutant_accept(mutant_accept),
    .original_inner_dropped(original_inner_dropped), .mutant_inner_dropped(mutant_inner_dropped),
    .original_outer_dropped(original_outer_dropped), .mutant_outer_dropped(mutant_outer_dropped),
    .original_stub_dropped(original_stub_dropped), .mutant_stub_dropped(mutant_stub_dropped),
    .original_inner_push(original_inner_push), .mutant_inner_push(mutant_inner_push),
    .original_inner_push_address(original_inner_push_address), .mutant_inner_push_address(mutant_inner_push_address),
    .original_inner_push_data(original_inner_push_data), .mutant_inner_push_data(mutant_inner_push_data),
    .original_inner_pop(original_inner_pop), .mutant_inner_pop(mutant_inner_pop),
    .original_outer_push(original_outer_push), .mutant_outer_push(mutant_outer_push),
    .original_outer_push_address(original_outer_push_address), .mutant_outer_push_address(mutant_outer_push_address),
    .original_outer_push_data(original_outer_push_data), .mutant_outer_push_data(mutant_outer_push_data),
    .original_outer_pop(original_outer_pop), .mutant_outer_pop(mutant_outer_pop),
    .original_head_slot(original_head_slot), .mutant_head_slot(mutant_head_slot),
    .original_frame_cycle(original_frame_cycle), .mutant_frame_cycle(mutant_frame_cycle),
    .original_distributing(original_distributing), .mutant_distributing(mutant_distributing),
    .original_load_number(original_load_number), .mutant_load_number(mutant_load_number),
    .original_inner_ce(original_inner_ce), .mutant_inner_ce(mutant_inner_ce),
    .original_inner_we(original_inner_we), .mutant_inner_we(mutant_inner_we),
    .original_inner_address(original_inner_address), .mutant_inner_address(mutant_inner_address),
    .original_inner_write_data(original_inner_write_data), .mutant_inner_write_data(mutant_inner_write_data),
    .original_outer_ce(original_outer_ce), .mutant_outer_ce(mutant_outer_ce),
    .original_outer_we(original_outer_we), .mutant_outer_we(mutant_outer_we),
    .original_outer_address(original_outer_address), .mutant_outer_address(mutant_outer_address),
    .original_outer_write_data(original_outer_write_data), .mutant_outer_write_data(mutant_outer_write_data),
    .original_bus_frame(original_bus_frame), .mutant_bus_frame(mutant_bus_frame),
    .original_bus_reset(original_bus_reset), .mutant_bus_reset(mutant_bus_reset),
    .original_bus_a_valid(original_bus_a_valid), .mutant_bus_a_valid(mutant_bus_a_valid),
    .original_bus_a_index(original_bus_a_index), .mutant_bus_a_index(mutant_bus_a_index),
    .original_bus_a_data(original_bus_a_data), .mutant_bus_a_data(mutant_bus_a_data),
    .original_bus_b_valid(original_bus_b_valid), .mutant_bus_b_valid(mutant_bus_b_valid),
    .original_bus_b_kind(original_bus_b_kind), .mutant_bus_b_kind(mutant_bus_b_kind),
    .original_bus_b_index(original_bus_b_index), .mutant_bus_b_index(mutant_bus_b_index),
    .original_bus_b_data(original_bus_b_data), .mutant_bus_b_data(mutant_bus_b_data),
    .initial_equal(initial_equal),
    .registers_equal(registers_equal),
    .next_equal(next_equal),
    .original_stub_sram_macro_memory(original_memory),
    .mutant_stub_sram_macro_memory(mutant_memory),
    .original_stub_sram_macro_rd_out(original_read_word),
    .mutant_stub_sram_macro_rd_out(mutant_read_word),
    .original_sequencer_frame_cycle(frame_cycle),
    .original_sequencer_load_slot(load_slot),
    .original_sequencer_stub_count(load_stub_count),
    .original_sequencer_head_ready(head_ready),
    .original_sequencer_stub_read_q(read_pending),
    .original_sequencer_stub_ce(sram_enable),
    .original_sequencer_stub_we(sram_write),
    .original_sequencer_stub_address(sram_address),
    .original_sequencer_stub_word_valid(stub_word_valid),
    .original_sequencer_stub_holds_head(holds_head),
    .original_slot_table_waiting(waiting),
    .original_slot_table_busy(busy),
    .original_slot_table_queue(queue),
    .original_slot_table_read_pointer(read_pointer),
    .original_slot_table_write_pointer(write_pointer),
    .original_slot_table_count(queued_count),
    .original_assembler_open_slot(open_slot),
    .original_assembler_next_slot(next_slot),
    .original_assembler_stub_open_count(open_count),
    .original_assembler_stub_next_count(next_count),
    .original_stub_fifo_entry_address(fifo_address),
    .original_stub_fifo_occupied(fifo_occupied),
    .original_stub_fifo_read_pointer(fifo_read_pointer),
    .original_stub_fifo_write_pointer(fifo_write_pointer),
    .original_stub_fifo_count(fifo_count)
  );

  assign distributing = original_distributing;

  // The induction is run as bounded checks. The base task starts from any state that both copies
  // share, in the first cycle of a core reset, which is applied before operation (specification,
  // Resets), and checks the first two cycles. Each step task starts from any state that meets every
  // invariant and checks one group of them a cycle later. Nothing else is assumed of the inputs.
`ifdef BASE
  `define AFTER_RESET !$initstate
  `define STRUCTURE(property) assert (property)
  `define WORDS(property) assert (property)
  `define OUTPUTS(property) assert (property)
`else
  `define AFTER_RESET 1'b1
  `define STRUCTURE(property) if ($initstate) assume (property); else if (`STEP == 0) assert (property)
  `define WORDS(property) if ($initstate && `STEP == 2) assume (property)
  `define OUTPUTS(property) if (`STEP == 2) if ($initstate) assume (property); else assert (property)
`endif

`ifdef BASE
  always @* begin
    if ($initstate) begin
      assume (initial_equal);
      assume (core_reset);
    end
  end
`endif

  // Unpacked arrays are flattened with element 0 in the most significant bits.
  function automatic logic [2:0] queue_slot(input logic [SLOTS*27-1:0] entries, input int i);
    queue_slot = entries[(SLOTS-1-i)*27+24 +: 3];
  endfunction

  function automatic logic [3:0] queue_stub_count(input logic [SLOTS*27-1:0] entries, input int i);
    queue_stub_count = entries[(SLOTS-1-i)*27 +: 4];
  endfunction

  // queue positions in use and the slots they hold
  logic [SLOTS-1:0] queued;
  logic [SLOTS-1:0] slot_queued;

  always @* begin
    slot_queued = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queued[i] = 4'(3'(i - read_pointer)) < queued_count;
      if (queued[i]) begin
        slot_queued[queue_slot(queue, i)] = 1'b1;
      end
    end
  end

  // The write of a popped word reaches the SRAM one cycle after the pop.
  logic write_pending;

  assign write_pending = sram_enable && !read_pending;

  // per word
  logic [WORDS-1:0] differs;
  logic [WORDS-1:0] protected;
  logic [WORDS-1:0] loading;
  logic [WORDS-1:0] written;

  for (genvar a = 0; a < WORDS; a++) begin : g_word
    localparam logic [2:0] SLOT = 3'(a / 8);
    localparam logic [3:0] WORD = 4'(a % 8);

    always @* begin
      differs[a] = original_memory[(WORDS-1-a)*28 +: 28] != mutant_memory[(WORDS-1-a)*28 +: 28];
      loading[a] = distributing && load_slot == SLOT && WORD < load_stub_count
                   && frame_cycle <= 6'(24 + 2 * (a % 8));
      protected[a] = (open_slot == SLOT && WORD < open_count) || (next_slot == SLOT && WORD < next_count);
      for (int i = 0; i < SLOTS; i++) begin
        if (queued[i] && queue_slot(queue, i) == SLOT && WORD < queue_stub_count(queue, i)) begin
          protected[a] = 1'b1;
        end
      end
      written[a] = write_pending && sram_address == 6'(a);
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        if (fifo_occupied[j] && fifo_address[(FIFO_DEPTH-1-j)*6 +: 6] == 6'(a)) begin
          written[a] = 1'b1;
        end
      end
      `WORDS(!differs[a] || !loading[a]);
      `WORDS(!differs[a] || !protected[a] || written[a]);
    end
  end

  // The words task checks one free address, which stands for every address. A word's next state
  // depends on its own and on the shared state alone, so it assumes the invariants of that word only.
`ifndef BASE
  (* anyconst *) logic [5:0] probe;
  logic                      probe_differs;
  logic                      probe_loading;
  logic                      probe_protected;
  logic                      probe_written;

  always @* begin
    probe_differs = original_memory[(WORDS-1-probe)*28 +: 28] != mutant_memory[(WORDS-1-probe)*28 +: 28];
    probe_loading = distributing && load_slot == probe[5:3] && {1'b0, probe[2:0]} < load_stub_count
                    && frame_cycle <= 6'd24 + {2'b0, probe[2:0], 1'b0};
    probe_protected = (open_slot == probe[5:3] && {1'b0, probe[2:0]} < open_count)
                      || (next_slot == probe[5:3] && {1'b0, probe[2:0]} < next_count);
    for (int i = 0; i < SLOTS; i++) begin
      if (queued[i] && queue_slot(queue, i) == probe[5:3] && {1'b0, probe[2:0]} < queue_stub_count(queue, i)) begin
        probe_protected = 1'b1;
      end
    end
    probe_written = write_pending && sram_address == probe;
    for (int j = 0; j < FIFO_DEPTH; j++) begin
      if (fifo_occupied[j] && fifo_address[(FIFO_DEPTH-1-j)*6 +: 6] == probe) begin
        probe_written = 1'b1;
      end
    end
  end

  always @* begin
    if (`STEP == 1) begin
      if ($initstate) begin
        assume (!probe_differs || !probe_loading);
        assume (!probe_differs || !probe_protected || probe_written);
      end else begin
        assert (!probe_differs || !probe_loading);
        assert (!probe_differs || !probe_protected || probe_written);
      end
    end
  end
`endif

  // slots and queue
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_next;
  logic [SLOTS-1:0] slot_loading;
  logic [3:0]       queue_members;

  always @* begin
    slot_open = SLOTS'(1) << open_slot;
    slot_next = SLOTS'(1) << next_slot;
    slot_loading = distributing ? SLOTS'(1) << load_slot : '0;
    queue_members = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_members = queue_members + 4'(slot_queued[i]);
    end
  end

  always @* begin
    if (`AFTER_RESET) begin
      `STRUCTURE(queued_count + 4'(distributing) <= 4'd6);
      `STRUCTURE(write_pointer == 3'(read_pointer + queued_count));
      `STRUCTURE(queue_members == queued_count);
      `STRUCTURE(open_slot != next_slot);
      `STRUCTURE((slot_queued & (slot_open | slot_next | slot_loading)) == '0);
      `STRUCTURE((slot_loading & (slot_open | slot_next)) == '0);
      `STRUCTURE(busy == (slot_open | slot_next | slot_queued | slot_loading));
      `STRUCTURE(busy != 8'hff || queued_count + 4'(distributing) == 4'd6);
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          `STRUCTURE(!(queued[i] && queued[j] && queue_slot(queue, i) == queue_slot(queue, j)));
        end
      end
      `STRUCTURE(open_count <= 4'd8);
      `STRUCTURE(next_count <= 4'd8);
      for (int i = 0; i < SLOTS; i++) begin
        if (queued[i]) begin
          `STRUCTURE(queue_stub_count(queue, i) <= 4'd8);
        end
      end

      // stub FIFO
      `STRUCTURE(fifo_count <= 5'd16);
      `STRUCTURE(fifo_write_pointer == 4'(fifo_read_pointer + 4'(fifo_count)));
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        `STRUCTURE(fifo_occupied[j] == (5'(4'(j - fifo_read_pointer)) < fifo_count));
      end

      // No write to the load slot is waiting, and none to the queue head when it is taken.
      if (distributing) begin
        for (int j = 0; j < FIFO_DEPTH; j++) begin
          `STRUCTURE(!(fifo_occupied[j] && fifo_address[(FIFO_DEPTH-1-j)*6+3 +: 3] == load_slot));
        end
        `STRUCTURE(!(write_pending && sram_address[5:3] == load_slot));
      end
      if (frame_cycle == 6'd63 && head_ready) begin
        `STRUCTURE(waiting && !holds_head);
        `STRUCTURE(!(write_pending && sram_address[5:3] == queue_slot(queue, read_pointer)));
      end

      // SRAM inputs against the read schedule
      `STRUCTURE(sram_write == write_pending);
      if (read_pending) begin
        `STRUCTURE(sram_enable && distributing && !frame_cycle[0] && frame_cycle >= 6'd24 && frame_cycle <= 6'd38);
        `STRUCTURE(sram_address == {load_slot, 3'((frame_cycle - 6'd24) >> 1)});
        `STRUCTURE(4'((frame_cycle - 6'd24) >> 1) < load_stub_count);
      end
    end
  end

  // outputs
  always @* begin
    `OUTPUTS(!stub_word_valid || original_read_word == mutant_read_word);
    `OUTPUTS(registers_equal);
    `OUTPUTS(next_equal);
    `OUTPUTS({original_close, original_accept, original_inner_dropped, original_outer_dropped,
             original_stub_dropped, original_inner_push, original_inner_push_address,
             original_inner_push_data, original_inner_pop, original_outer_push, original_outer_push_address,
             original_outer_push_data, original_outer_pop, original_head_slot,
             original_frame_cycle, original_distributing, original_load_number,
             original_inner_ce, original_inner_we, original_inner_address, original_inner_write_data,
             original_outer_ce, original_outer_we, original_outer_address, original_outer_write_data,
             original_bus_frame, original_bus_reset, original_bus_a_valid, original_bus_a_index,
             original_bus_a_data, original_bus_b_valid, original_bus_b_kind, original_bus_b_index,
             original_bus_b_data}
            == {mutant_close, mutant_accept, mutant_inner_dropped, mutant_outer_dropped,
                mutant_stub_dropped, mutant_inner_push, mutant_inner_push_address,
                mutant_inner_push_data, mutant_inner_pop, mutant_outer_push, mutant_outer_push_address,
                mutant_outer_push_data, mutant_outer_pop, mutant_head_slot,
                mutant_frame_cycle, mutant_distributing, mutant_load_number,
                mutant_inner_ce, mutant_inner_we, mutant_inner_address, mutant_inner_write_data,
                mutant_outer_ce, mutant_outer_we, mutant_outer_address, mutant_outer_write_data,
                mutant_bus_frame, mutant_bus_reset, mutant_bus_a_valid, mutant_bus_a_index,
                mutant_bus_a_data, mutant_bus_b_valid, mutant_bus_b_kind, mutant_bus_b_index,
                mutant_bus_b_data});
  end

endmodule
