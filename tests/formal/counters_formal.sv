// Formal bench of the top's counters: reset synchronizers, register file and counters as wired in vtx_top
module counters_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axi_aresetn,

  input logic [7:2]  s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_bready,
  input logic [7:2]  s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_rready,
  input logic        commit_acknowledge,

  input logic        event_accepted,
  input logic        event_dropped,
  input logic        inner_word_dropped,
  input logic        outer_word_dropped,
  input logic        stub_word_dropped,
  input logic        candidate_sent,
  input logic        saturation_valid,
  input logic [10:0] saturation,
  input logic [5:0]  peaks_dropped_step
);

  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] PEAKS_DROPPED = 6'h17;
  localparam logic [1:0] SLVERR = 2'd2;

  // register clock
  // s_axi_aclk rises on every other clk edge. It is made here as clk gated by a latch, which
  // formalff -declockgate turns into a clock enable, so that one solver step is one clk edge. The
  // phase starts free, so both alignments of a core reset to s_axi_aclk are covered.
  logic axi_phase;
  logic axi_gate;
  logic s_axi_aclk;

  always_ff @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end

  always_latch begin
    if (!clk) begin
      axi_gate = axi_phase;
    end
  end

  assign s_axi_aclk = clk & axi_gate;

  // design
  logic core_reset;
  logic axi_reset;
  logic link_enable;
  logic clear_counters;
  logic commit_request;

  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  logic [31:0] events_accepted;
  logic [31:0] events_dropped;
  logic [31:0] inner_words_dropped;
  logic [31:0] outer_words_dropped;
  logic [31:0] stub_words_dropped;
  logic [31:0] candidates_sent;
  logic [31:0] saturated_votes;
  logic [31:0] peaks_dropped;

  vtx_top_reset resets (
    .clk(clk),
    .axi_clk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .link_enable(link_enable)
  );

  vtx_top_registers registers (
    .axi_clk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_reset(axi_reset),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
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
    .x_min(),
    .x_max(),
    .y_min(),
    .y_max(),
    .win_x(),
    .win_y(),
    .seg_qmin(),
    .stub_qmin(),
    .x_origin(),
    .r_shift(),
    .y_origin(),
    .t_shift(),
    .tile_mask(),
    .threshold()
  );

  vtx_top_counters counters (
    .clk(clk),
    .reset(core_reset),
    .clear(clear_counters),
    .event_accepted(event_accepted),
    .event_dropped(event_dropped),
    .inner_word_dropped(inner_word_dropped),
    .outer_word_dropped(outer_word_dropped),
    .stub_word_dropped(stub_word_dropped),
    .candidate_sent(candidate_sent),
    .saturation_valid(saturation_valid),
    .saturation(saturation),
    .peaks_dropped_step(peaks_dropped_step),
    .events_accepted(events_accepted),
    .events_dropped(events_dropped),
    .inner_words_dropped(inner_words_dropped),
    .outer_words_dropped(outer_words_dropped),
    .stub_words_dropped(stub_words_dropped),
    .candidates_sent(candidates_sent),
    .peaks_dropped(peaks_dropped),
    .saturated_votes(saturated_votes)
  );


  // core reset at the rst_n pin
  // The core is in reset between edges L + 1 and R + 1, so a count, a clear or a read on edge t sees the
  // rst_n sample of edge t - 2.
  logic [1:0] reset_history = 2'd0;
  logic [1:0] rst_n_sampled;
  logic reset_known;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    rst_n_sampled <= {rst_n_sampled[0], rst_n};
    if (reset_history != 2'd2) begin
      reset_history <= reset_history + 2'd1;
    end
  end

  assign reset_known = reset_history == 2'd2;
  assign core_in_reset = !rst_n_sampled[1];

  always_comb begin
    if (reset_known) begin
      core_reset_pin: assert (core_reset == core_in_reset);
    end
  end

  // register writes at the AXI pins
  // A write takes effect on the s_axi_aclk edge that accepts the second of its halves. The register
  // interface reset drops a half that is held.
  logic axi_known = 1'b0;
  logic address_half;
  logic data_half;
  logic [5:0] address_kept;
  logic [31:0] data_kept;
  logic [3:0] strobe_kept;
  logic address_accepted;
  logic data_accepted;
  logic write_completed;
  logic [5:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic clear_requested;

  assign address_accepted = s_axi_awvalid && s_axi_awready;
  assign data_accepted = s_axi_wvalid && s_axi_wready;
  assign write_completed = (address_half || address_accepted) && (data_half || data_accepted);
  assign write_address = address_half ? address_kept : s_axi_awaddr;
  assign write_data = data_half ? data_kept : s_axi_wdata;
  assign write_strobe = data_half ? strobe_kept : s_axi_wstrb;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      axi_known <= 1'b1;
      address_half <= 1'b0;
      data_half <= 1'b0;
      clear_requested <= 1'b0;
    end else begin
      address_half <= (address_half || address_accepted) && !write_completed;
      data_half <= (data_half || data_accepted) && !write_completed;
      clear_requested <= write_completed && write_address == CTRL && write_strobe[1] && write_data[8];
    end
    if (address_accepted) begin
      address_kept <= s_axi_awaddr;
    end
    if (data_accepted) begin
      data_kept <= s_axi_wdata;
      strobe_kept <= s_axi_wstrb;
    end
  end

  // CTRL.CLEAR reaches the counters on edges E + 1 and E + 2, and only then.
  always_comb begin
    if (axi_known) begin
      clear_edges: assert (clear_counters == clear_requested);
    end
  end

  // The held halves of the model follow those of the slave. Without these the induction fails on states
  // in which the two disagree.
  always_comb begin
    if (axi_known) begin
      address_half_kept: assert (registers.address_held == address_half
                                 && (!address_half || registers.held_address == address_kept));
      data_half_kept: assert (registers.data_held == data_half
                              && (!data_half || (registers.held_data[8] == data_kept[8]
                                                 && registers.held_strobe[1] == strobe_kept[1])));
      write_halves: assert (!(address_half && data_half));
    end
  end

  // reads at the AXI pins
  logic read_accepted;
  logic [5:0] read_address;

  assign read_accepted = s_axi_arvalid && s_axi_arready;
  assign read_address = s_axi_araddr;

  // every counter
  counter_check #(.ADDRESS(6'h10)) check_events_accepted (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(event_accepted)), .count(events_accepted),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h11)) check_events_dropped (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(event_dropped)), .count(events_dropped),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h12)) check_inner_words_dropped (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(inner_word_dropped)), .count(inner_words_dropped),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h13)) check_outer_words_dropped (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(outer_word_dropped)), .count(outer_words_dropped),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h14)) check_stub_words_dropped (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(stub_word_dropped)), .count(stub_words_dropped),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h15)) check_candidates_sent (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(32'(candidate_sent)), .count(candidates_sent),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(6'h16)) check_saturated_votes (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(saturation_valid ? 32'(saturation) : 32'd0), .count(saturated_votes),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

  counter_check #(.ADDRESS(PEAKS_DROPPED)) check_peaks_dropped (
    .clk, .axi_clk(s_axi_aclk), .reset_known, .core_in_reset, .clear_requested, .axi_known,
    .increment(saturation_valid ? 32'(peaks_dropped_step) : 32'd0), .count(peaks_dropped),
    .read_accepted, .read_address, .write_completed, .write_address,
    .rvalid(s_axi_rvalid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .bvalid(s_axi_bvalid), .bresp(s_axi_bresp)
  );

endmodule
