// Event assembler. It keeps one open event that all three links fill, times the window from its first
// end marker, and closes it when the last marker is in or when the window runs out. A closed event takes
// the next event number and is either queued in the slot table or dropped, and the next slot becomes
// the open one. Links that miss the window discard until their next marker, which poisons the event.
module vtx_top_assembler (
  input  logic        clk,
  input  logic        reset,

  input  logic        inner_valid,
  input  logic [33:0] inner_data,
  input  logic        inner_last,
  input  logic        outer_valid,
  input  logic [33:0] outer_data,
  input  logic        outer_last,
  input  logic        stub_valid,
  input  logic [27:0] stub_data,
  input  logic        stub_last,

  input  logic        inner_full,
  input  logic        outer_full,
  input  logic        stub_full,
  output logic        inner_push,
  output logic [7:0]  inner_push_address,
  output logic [33:0] inner_push_data,
  output logic        outer_push,
  output logic [7:0]  outer_push_address,
  output logic [33:0] outer_push_data,
  output logic        stub_push,
  output logic [5:0]  stub_push_address,
  output logic [27:0] stub_push_data,

  input  logic [2:0]  free_slot,
  input  logic        buffer_full,
  output logic        close,
  output logic        accept,
  output logic [2:0]  close_slot,
  output logic [7:0]  close_number,
  output logic [5:0]  close_inner_count,
  output logic [5:0]  close_outer_count,
  output logic [3:0]  close_stub_count,

  output logic        inner_dropped,
  output logic        outer_dropped,
  output logic        stub_dropped
);

  logic [2:0] open_slot;
  logic [2:0] next_slot;
  logic [2:0] current_open_slot;
  logic [7:0] number;
  logic poisoned;
  logic window_active;
  logic [5:0] age;

  logic [2:0] ended;
  logic [2:0] ended_ahead;
  logic [2:0] end_open;
  logic [2:0] discard_end;
  logic all_ended;
  logic timeout;
  logic current_window;
  logic window_start;

  // close decision
  assign all_ended = &ended;
  assign timeout = window_active & (age == 6'd32) & ~all_ended;
  assign close = all_ended | timeout;
  assign accept = all_ended & ~poisoned & ~buffer_full;
  assign close_slot = open_slot;
  assign close_number = number;
  assign current_open_slot = close ? next_slot : open_slot;

  // links
  vtx_top_link_receiver #(
    .WIDTH(34),
    .MAX_WORDS(vtx_pkg::SEGMENTS_PER_EVENT)
  ) inner (
    .clk(clk),
    .reset(reset),
    .link_valid(inner_valid),
    .link_data(inner_data),
    .link_last(inner_last),
    .shift(close),
    .timeout(timeout),
    .open_slot(current_open_slot),
    .next_slot(next_slot),
    .fifo_full(inner_full),
    .ended(ended[0]),
    .ended_ahead(ended_ahead[0]),
    .open_count(close_inner_count),
    .end_open(end_open[0]),
    .discard_end(discard_end[0]),
    .dropped(inner_dropped),
    .push(inner_push),
    .push_address(inner_push_address),
    .push_data(inner_push_data)
  );

  vtx_top_link_receiver #(
    .WIDTH(34),
    .MAX_WORDS(vtx_pkg::SEGMENTS_PER_EVENT)
  ) outer (
    .clk(clk),
    .reset(reset),
    .link_valid(outer_valid),
    .link_data(outer_data),
    .link_last(outer_last),
    .shift(close),
    .timeout(timeout),
    .open_slot(current_open_slot),
    .next_slot(next_slot),
    .fifo_full(outer_full),
    .ended(ended[1]),
    .ended_ahead(ended_ahead[1]),
    .open_count(close_outer_count),
    .end_open(end_open[1]),
    .discard_end(discard_end[1]),
    .dropped(outer_dropped),
    .push(outer_push),
    .push_address(outer_push_address),
    .push_data(outer_push_data)
  );

  vtx_top_link_receiver #(
    .WIDTH(28),
    .MAX_WORDS(vtx_pkg::STUBS_PER_EVENT)
  ) stub (
    .clk(clk),
    .reset(reset),
    .link_valid(stub_valid),
    .link_data(stub_data),
    .link_last(stub_last),
    .shift(close),
    .timeout(timeout),
    .open_slot(current_open_slot),
    .next_slot(next_slot),
    .fifo_full(stub_full),
    .ended(ended[2]),
    .ended_ahead(ended_ahead[2]),
    .open_count(close_stub_count),
    .end_open(end_open[2]),
    .discard_end(discard_end[2]),
    .dropped(stub_dropped),
    .push(stub_push),
    .push_address(stub_push_address),
    .push_data(stub_push_data)
  );

  // window of the open event
  // A link that was already a whole event ahead has ended the new open event at the close, so the
  // window of that event starts in the close cycle. This only happens outside the traffic envelope.
  assign current_window = window_active & ~close;
  assign window_start = |end_open | (close & |ended_ahead);

  always_ff @(posedge clk) begin
    if (reset) begin
      window_active <= 1'b0;
      age <= 6'd0;
    end else if (current_window) begin
      age <= age + 6'd1;
    end else begin
      window_active <= window_start;
      age <= 6'd1;
    end
  end

  // slots, number and poison
  // After reset every link discards and the open event is poisoned, so the first event is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_slot <= 3'd0;
      next_slot <= 3'd1;
      number <= 8'd0;
      poisoned <= 1'b1;
    end else begin
      if (close) begin
        open_slot <= next_slot;
        next_slot <= free_slot;
        number <= number + 8'd1;
      end
      poisoned <= (poisoned & ~close) | |discard_end;
    end
  end

endmodule
