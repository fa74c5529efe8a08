// Receiver of one link in the control strip. It registers the link after its trip across the array and
// routes each word to the open slot, to the next slot (once the link has ended the open event), or to
// the drop counter. The assembler applies the close of an event in the same cycle, so the word and end
// marker of that cycle are judged against the state after the close.
module vtx_top_link_receiver #(
  parameter int WIDTH = 34,
  parameter int MAX_WORDS = 32,
  localparam int INDEX_BITS = $clog2(MAX_WORDS),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  localparam int ADDRESS_BITS = INDEX_BITS + 3
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    link_valid,
  input  logic [WIDTH-1:0]        link_data,
  input  logic                    link_last,

  input  logic                    shift,
  input  logic                    timeout,
  input  logic [2:0]              open_slot,
  input  logic [2:0]              next_slot,
  input  logic                    fifo_full,

  output logic                    ended,
  output logic                    ended_ahead,
  output logic [COUNT_BITS-1:0]   open_count,
  output logic                    end_open,
  output logic                    discard_end,
  output logic                    dropped,

  output logic                    push,
  output logic [ADDRESS_BITS-1:0] push_address,
  output logic [WIDTH-1:0]        push_data
);

  localparam logic [COUNT_BITS-1:0] MAX_COUNT = COUNT_BITS'(MAX_WORDS);

  logic valid;
  logic last;
  logic [WIDTH-1:0] data;

  logic discard;
  logic [COUNT_BITS-1:0] next_count;

  logic current_discard;
  logic current_ended;
  logic current_ahead;
  logic [COUNT_BITS-1:0] current_open_count;
  logic [COUNT_BITS-1:0] current_next_count;

  logic to_open;
  logic to_next;
  logic open_room;
  logic next_room;
  logic push_open;
  logic push_next;

  // receive register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      last <= 1'b0;
    end else begin
      valid <= link_valid;
      last <= link_last;
    end
  end

  always_ff @(posedge clk) begin
    data <= link_data;
  end

  // state after a close in this cycle
  assign current_discard = discard | (timeout & ~ended);
  assign current_ended = shift ? ended_ahead : ended;
  assign current_ahead = ended_ahead & ~shift;
  assign current_open_count = shift ? next_count : open_count;
  assign current_next_count = shift ? '0 : next_count;

  // routing
  assign to_open = ~current_discard & ~current_ended;
  assign to_next = ~current_discard & current_ended & ~current_ahead & ~shift;
  assign open_room = current_open_count != MAX_COUNT;
  assign next_room = current_next_count != MAX_COUNT;
  assign push_open = valid & to_open & open_room & ~fifo_full;
  assign push_next = valid & to_next & next_room & ~fifo_full;

  assign push = push_open | push_next;
  assign push_address = push_next ? {next_slot, current_next_count[INDEX_BITS-1:0]}
                                  : {open_slot, current_open_count[INDEX_BITS-1:0]};
  assign push_data = data;
  assign dropped = valid & ~push;

  // end markers
  assign discard_end = last & current_discard;
  assign end_open = last & (current_discard | to_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b1;
      ended <= 1'b0;
      ended_ahead <= 1'b0;
      open_count <= '0;
      next_count <= '0;
    end else begin
      discard <= current_discard & ~last;
      ended <= current_ended | end_open;
      ended_ahead <= current_ahead | (last & to_next);
      open_count <= current_open_count + COUNT_BITS'(push_open);
      next_count <= current_next_count + COUNT_BITS'(push_next);
    end
  end

endmodule
