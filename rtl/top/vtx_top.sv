// Guadalope-VTX top: link reception, event buffer, distribution to the 4 x 4 tile array, column adder,
// peak finder, candidate output and the register interface
module vtx_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_inner_valid,
  input  logic [33:0] link_inner_data,
  input  logic        link_inner_end,
  input  logic        link_outer_valid,
  input  logic [33:0] link_outer_data,
  input  logic        link_outer_end,
  input  logic        link_stub_valid,
  input  logic [27:0] link_stub_data,
  input  logic        link_stub_end,

  output logic        cand_valid,
  output logic [23:0] cand_data,
  output logic        cand_last,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [vtx_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [vtx_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = vtx_pkg::TILES * vtx_pkg::TILE_SCAN_CHAINS;

  // resets
  logic core_reset;
  logic axi_reset;
  logic link_enable;

  // links
  logic inner_valid;
  logic [33:0] inner_data;
  logic inner_last;
  logic outer_valid;
  logic [33:0] outer_data;
  logic outer_last;
  logic stub_valid;
  logic [27:0] stub_data;
  logic stub_last;

  // write FIFOs
  logic inner_full;
  logic inner_push;
  logic [7:0] inner_push_address;
  logic [33:0] inner_push_data;
  logic inner_pop;
  logic inner_empty;
  logic [7:0] inner_head_address;
  logic [33:0] inner_head_data;
  logic inner_holds_head;
  logic outer_full;
  logic outer_push;
  logic [7:0] outer_push_address;
  logic [33:0] outer_push_data;
  logic outer_pop;
  logic outer_empty;
  logic [7:0] outer_head_address;
  logic [33:0] outer_head_data;
  logic outer_holds_head;
  logic stub_full;
  logic stub_push;
  logic [5:0] stub_push_address;
  logic [27:0] stub_push_data;
  logic stub_pop;
  logic stub_empty;
  logic [5:0] stub_head_address;
  logic [27:0] stub_head_data;
  logic stub_holds_head;

  // assembler and slot table
  logic close;
  logic accept;
  logic [2:0] close_slot;
  logic [7:0] close_number;
  logic [5:0] close_inner_count;
  logic [5:0] close_outer_count;
  logic [3:0] close_stub_count;
  logic [2:0] free_slot;
  logic buffer_full;
  logic inner_dropped;
  logic outer_dropped;
  logic stub_dropped;
  logic waiting;
  logic [2:0] head_slot;
  logic [7:0] head_number;
  logic [5:0] head_inner_count;
  logic [5:0] head_outer_count;
  logic [3:0] head_stub_count;

  // sequencer
  logic [5:0] frame_cycle;
  logic take;
  logic release_slot;
  logic distributing;
  logic [2:0] load_slot;
  logic [7:0] load_number;
  logic inner_ce;
  logic inner_we;
  logic [7:0] inner_address;
  logic [33:0] inner_write_data;
  logic [33:0] inner_read_data;
  logic outer_ce;
  logic outer_we;
  logic [7:0] outer_address;
  logic [33:0] outer_write_data;
  logic [33:0] outer_read_data;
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

  // configuration
  logic commit_request;
  logic commit_acknowledge;
  logic clear_counters;
  logic [11:0] staged_x_min;
  logic [11:0] staged_x_max;
  logic [11:0] staged_y_min;
  logic [11:0] staged_y_max;
  logic [7:0] staged_win_x;
  logic [7:0] staged_win_y;
  logic [1:0] staged_seg_qmin;
  logic [3:0] staged_stub_qmin;
  logic [11:0] staged_x_origin;
  logic [3:0] staged_r_shift;
  logic [11:0] staged_y_origin;
  logic [3:0] staged_t_shift;
  logic [15:0] staged_tile_mask;
  logic [8:0] staged_threshold;
  logic [33:0] config_word [vtx_pkg::CONFIG_WORDS];
  logic [8:0] threshold;

  // column bus
  logic bus_frame;
  logic bus_reset;
  logic bus_a_valid;
  logic [4:0] bus_a_index;
  logic [33:0] bus_a_data;
  logic [3:0] bus_b_valid;
  logic [1:0] bus_b_kind;
  logic [2:0] bus_b_index;
  logic [33:0] bus_b_data;

  // histogram and candidates
  logic [6:0] column_sum0 [vtx_pkg::COLUMNS];
  logic [6:0] column_sum1 [vtx_pkg::COLUMNS];
  logic [8:0] column_sat [vtx_pkg::COLUMNS];
  logic [8:0] bin0;
  logic [8:0] bin1;
  logic [10:0] event_saturation;
  logic event_distributed;
  logic [7:0] event_number;
  logic [8:0] event_threshold;
  logic done;
  logic [7:0] done_number;
  logic [2:0] done_count;
  logic [15:0] done_word [4];
  logic [10:0] done_saturation;
  logic [5:0] done_dropped;

  // counters
  logic [31:0] events_accepted;
  logic [31:0] events_dropped;
  logic [31:0] inner_words_dropped;
  logic [31:0] outer_words_dropped;
  logic [31:0] stub_words_dropped;
  logic [31:0] candidates_sent;
  logic [31:0] saturated_votes;
  logic [31:0] peaks_dropped;

  // The protection and low address bits are ignored, and the top's own chains are stitched after
  // synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused;
  assign unused = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0],
                   scan_in[vtx_pkg::SCAN_CHAINS-1:TILE_CHAINS]};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[vtx_pkg::SCAN_CHAINS-1:TILE_CHAINS] = '0;

  vtx_top_reset resets (
    .clk(clk),
    .axi_clk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .link_enable(link_enable)
  );

  // north input rows
  vtx_top_link_input #(
    .WIDTH(34)
  ) inner_input (
    .clk(clk),
    .enable(link_enable),
    .link_valid(link_inner_valid),
    .link_data(link_inner_data),
    .link_end(link_inner_end),
    .valid(inner_valid),
    .data(inner_data),
    .last(inner_last)
  );

  vtx_top_link_input #(
    .WIDTH(34)
  ) outer_input (
    .clk(clk),
    .enable(link_enable),
    .link_valid(link_outer_valid),
    .link_data(link_outer_data),
    .link_end(link_outer_end),
    .valid(outer_valid),
    .data(outer_data),
    .last(outer_last)
  );

  vtx_top_link_input #(
    .WIDTH(vtx_pkg::STUB_BITS)
  ) stub_input (
    .clk(clk),
    .enable(link_enable),
    .link_valid(link_stub_valid),
    .link_data(link_stub_data),
    .link_end(link_stub_end),
    .valid(stub_valid),
    .data(stub_data),
    .last(stub_last)
  );

  // event assembly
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

  // write FIFOs
  vtx_top_write_fifo #(
    .DEPTH(34),
    .ADDRESS_BITS(8),
    .DATA_BITS(34)
  ) inner_fifo (
    .clk(clk),
    .reset(core_reset),
    .push(inner_push),
    .push_address(inner_push_address),
    .push_data(inner_push_data),
    .full(inner_full),
    .pop(inner_pop),
    .empty(inner_empty),
    .head_address(inner_head_address),
    .head_data(inner_head_data),
    .query_slot(head_slot),
    .holds_slot(inner_holds_head)
  );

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

  // frame sequencer and event SRAMs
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

  vtx_sram_256x34 inner_sram (
    .clk(clk),
    .ce_in(inner_ce),
    .we_in(inner_we),
    .addr_in(inner_address),
    .wd_in(inner_write_data),
    .rd_out(inner_read_data)
  );

  vtx_sram_256x34 outer_sram (
    .clk(clk),
    .ce_in(outer_ce),
    .we_in(outer_we),
    .addr_in(outer_address),
    .wd_in(outer_write_data),
    .rd_out(outer_read_data)
  );

  vtx_sram_64x28 stub_sram (
    .clk(clk),
    .ce_in(stub_ce),
    .we_in(stub_we),
    .addr_in(stub_address),
    .wd_in(stub_write_data),
    .rd_out(stub_read_data)
  );

  // configuration
  vtx_top_config active_config (
    .clk(clk),
    .reset(core_reset),
    .axi_reset(axi_reset),
    .frame_cycle(frame_cycle),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .staged_x_min(staged_x_min),
    .staged_x_max(staged_x_max),
    .staged_y_min(staged_y_min),
    .staged_y_max(staged_y_max),
    .staged_win_x(staged_win_x),
    .staged_win_y(staged_win_y),
    .staged_seg_qmin(staged_seg_qmin),
    .staged_stub_qmin(staged_stub_qmin),
    .staged_x_origin(staged_x_origin),
    .staged_r_shift(staged_r_shift),
    .staged_y_origin(staged_y_origin),
    .staged_t_shift(staged_t_shift),
    .staged_tile_mask(staged_tile_mask),
    .staged_threshold(staged_threshold),
    .config_word(config_word),
    .threshold(threshold)
  );

  // column bus and tiles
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

  vtx_top_tile_array tiles (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TILE_CHAINS-1:0]),
    .scan_out(scan_out[TILE_CHAINS-1:0]),
    .bus_frame(bus_frame),
    .bus_reset(bus_reset),
    .bus_a_valid(bus_a_valid),
    .bus_a_index(bus_a_index),
    .bus_a_data(bus_a_data),
    .bus_b_valid(bus_b_valid),
    .bus_b_kind(bus_b_kind),
    .bus_b_index(bus_b_index),
    .bus_b_data(bus_b_data),
    .column_sum0(column_sum0),
    .column_sum1(column_sum1),
    .column_sat(column_sat)
  );

  // histogram, peaks and candidates
  vtx_top_column_adder column_adder (
    .clk(clk),
    .frame_cycle(frame_cycle),
    .column_sum0(column_sum0),
    .column_sum1(column_sum1),
    .column_sat(column_sat),
    .bin0(bin0),
    .bin1(bin1),
    .event_saturation(event_saturation)
  );

  vtx_top_event_info #(
    .DELAY(vtx_pkg::CHAIN_LATENCY + 6)
  ) event_info (
    .clk(clk),
    .reset(core_reset),
    .frame_cycle(frame_cycle),
    .distributing(distributing),
    .load_number(load_number),
    .threshold(threshold),
    .distributed(event_distributed),
    .number(event_number),
    .event_threshold(event_threshold)
  );

  vtx_top_peak_finder peak_finder (
    .clk(clk),
    .reset(core_reset),
    .frame_cycle(frame_cycle),
    .bin0(bin0),
    .bin1(bin1),
    .event_saturation(event_saturation),
    .distributed(event_distributed),
    .number(event_number),
    .threshold(event_threshold),
    .done(done),
    .done_number(done_number),
    .done_count(done_count),
    .done_word(done_word),
    .done_saturation(done_saturation),
    .done_dropped(done_dropped)
  );

  vtx_top_candidate_output candidate_output (
    .clk(clk),
    .reset(core_reset),
    .done(done),
    .done_number(done_number),
    .done_count(done_count),
    .done_word(done_word),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last)
  );

  // registers and counters
  vtx_top_registers registers (
    .axi_clk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_reset(axi_reset),
    .s_axi_awaddr(s_axi_awaddr[7:2]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr[7:2]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .core_reset(core_reset),
    .commit_acknowledge(commit_acknowledge),
    .commit_request(commit_request),
    .clear_counters(clear_counters),
    .events_accepted(events_accepted),
    .events_dropped(events_dropped),
    .inner_words_dropped(inner_words_dropped),
    .outer_words_dropped(outer_words_dropped),
    .stub_words_dropped(stub_words_dropped),
    .candidates_sent(candidates_sent),
    .saturated_votes(saturated_votes),
    .peaks_dropped(peaks_dropped),
    .x_min(staged_x_min),
    .x_max(staged_x_max),
    .y_min(staged_y_min),
    .y_max(staged_y_max),
    .win_x(staged_win_x),
    .win_y(staged_win_y),
    .seg_qmin(staged_seg_qmin),
    .stub_qmin(staged_stub_qmin),
    .x_origin(staged_x_origin),
    .r_shift(staged_r_shift),
    .y_origin(staged_y_origin),
    .t_shift(staged_t_shift),
    .tile_mask(staged_tile_mask),
    .threshold(staged_threshold)
  );

  vtx_top_counters counters (
    .clk(clk),
    .reset(core_reset),
    .clear(clear_counters),
    .event_accepted(close & accept),
    .event_dropped(close & ~accept),
    .inner_word_dropped(inner_dropped),
    .outer_word_dropped(outer_dropped),
    .stub_word_dropped(stub_dropped),
    .candidate_sent(cand_valid),
    .saturation_valid(done),
    .saturation(done_saturation),
    .peaks_dropped_step(done_dropped),
    .events_accepted(events_accepted),
    .events_dropped(events_dropped),
    .inner_words_dropped(inner_words_dropped),
    .outer_words_dropped(outer_words_dropped),
    .stub_words_dropped(stub_words_dropped),
    .candidates_sent(candidates_sent),
    .saturated_votes(saturated_votes),
    .peaks_dropped(peaks_dropped)
  );

endmodule
