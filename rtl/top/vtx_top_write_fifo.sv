// Write FIFO of one link in front of its event SRAM. Each entry holds the SRAM address and the word.
// The FIFO also reports whether any entry still belongs to a queried event slot, which the distributor
// uses to wait until every word of an accepted event is in the SRAM.
module vtx_top_write_fifo #(
  parameter int DEPTH = 34,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 34
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    push,
  input  logic [ADDRESS_BITS-1:0] push_address,
  input  logic [DATA_BITS-1:0]    push_data,
  output logic                    full,

  input  logic                    pop,
  output logic                    empty,
  output logic [ADDRESS_BITS-1:0] head_address,
  output logic [DATA_BITS-1:0]    head_data,

  input  logic [2:0]              query_slot,
  output logic                    holds_slot
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WORD_BITS = ADDRESS_BITS - 3;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [ADDRESS_BITS-1:0] entry_address [DEPTH];
  logic [DATA_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0] slot_match;
  logic do_push;
  logic do_pop;

  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;
  assign full = count == FULL_COUNT;
  assign empty = ~|occupied;

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (do_push && write_pointer == POINTER_BITS'(i)) begin
        entry_address[i] <= push_address;
        entry_data[i] <= push_data;
      end
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (do_push && write_pointer == POINTER_BITS'(i)) begin
          occupied[i] <= 1'b1;
        end else if (do_pop && read_pointer == POINTER_BITS'(i)) begin
          occupied[i] <= 1'b0;
        end
      end
    end
  end

  assign head_address = entry_address[read_pointer];
  assign head_data = entry_data[read_pointer];

  // slot search
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_match[i] = occupied[i] & (entry_address[i][ADDRESS_BITS-1:WORD_BITS] == query_slot);
    end
  end

  assign holds_slot = |slot_match;

endmodule
