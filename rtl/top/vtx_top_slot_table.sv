// Slot table. It keeps the busy slots, hands out the next free slot, and queues the accepted events
// with their word counts and numbers in order of closing. The distributor takes the queue head and
// frees the slot at the end of its load frame.
module vtx_top_slot_table (
  input  logic       clk,
  input  logic       reset,

  input  logic       close,
  input  logic       accept,
  input  logic [2:0] close_slot,
  input  logic [7:0] close_number,
  input  logic [5:0] close_inner_count,
  input  logic [5:0] close_outer_count,
  input  logic [3:0] close_stub_count,
  output logic [2:0] free_slot,
  output logic       buffer_full,

  input  logic       distributing,
  input  logic       take,
  input  logic       release_slot,
  input  logic [2:0] released_slot,
  output logic       waiting,
  output logic [2:0] head_slot,
  output logic [7:0] head_number,
  output logic [5:0] head_inner_count,
  output logic [5:0] head_outer_count,
  output logic [3:0] head_stub_count
);

  localparam int ENTRY_BITS = 27;
  localparam logic [3:0] ACCEPTED_LIMIT = 4'(vtx_pkg::EVENT_SLOTS - 2);

  logic [7:0] busy;
  logic [7:0] freed;
  logic [7:0] available;
  logic [ENTRY_BITS-1:0] queue [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic push;

  // allocation
  // A slot dropped or released in this cycle can be handed out at once. Stale words of a dropped event
  // are written ahead of the new event's words, which overwrite them.
  always_comb begin
    freed = '0;
    if (close && !accept) begin
      freed[close_slot] = 1'b1;
    end
    if (release_slot) begin
      freed[released_slot] = 1'b1;
    end
  end

  assign available = ~busy | freed;

  always_comb begin
    free_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (available[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 8'b0000_0011;
    end else if (close) begin
      busy <= (busy & ~freed) | (8'b1 << free_slot);
    end else begin
      busy <= busy & ~freed;
    end
  end

  // accepted queue
  assign push = close & accept;
  assign buffer_full = count + 4'(distributing) == ACCEPTED_LIMIT;
  assign waiting = count != 4'd0;
  assign {head_slot, head_number, head_inner_count, head_outer_count, head_stub_count} = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {close_slot, close_number, close_inner_count, close_outer_count, close_stub_count};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(take);
      count <= count + 4'(push) - 4'(take);
    end
  end

endmodule
