// Frame sequencer. The frame counter runs from the end of the core reset. At the start of each frame
// the oldest accepted event whose words have all left the write FIFOs becomes the load event, and its
// slot is read on the fixed schedule: station words in odd frame cycles, stubs in even cycles 24 to 38,
// with the configuration words taking cycles 40 to 46. The other cycles of each SRAM drain its FIFO.
module vtx_top_sequencer (
  input  logic        clk,
  input  logic        reset,
  output logic [5:0]  frame_cycle,

  input  logic        waiting,
  input  logic [2:0]  head_slot,
  input  logic [7:0]  head_number,
  input  logic [5:0]  head_inner_count,
  input  logic [5:0]  head_outer_count,
  input  logic [3:0]  head_stub_count,
  input  logic        inner_holds_head,
  input  logic        outer_holds_head,
  input  logic        stub_holds_head,
  output logic        take,
  output logic        release_slot,
  output logic        distributing,
  output logic [2:0]  load_slot,
  output logic [7:0]  load_number,

  input  logic        inner_empty,
  input  logic [7:0]  inner_head_address,
  input  logic [33:0] inner_head_data,
  output logic        inner_pop,
  input  logic        outer_empty,
  input  logic [7:0]  outer_head_address,
  input  logic [33:0] outer_head_data,
  output logic        outer_pop,
  input  logic        stub_empty,
  input  logic [5:0]  stub_head_address,
  input  logic [27:0] stub_head_data,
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

  logic head_ready;
  logic frame_end;
  logic [5:0] inner_count;
  logic [5:0] outer_count;
  logic [3:0] stub_count;

  logic [4:0] station_word;
  logic station_write;
  logic inner_read;
  logic outer_read;
  logic [2:0] stub_word;
  logic [1:0] config_number;
  logic stub_window;
  logic config_window;
  logic stub_read;
  logic config_read;

  logic inner_read_q;
  logic outer_read_q;
  logic [4:0] segment_index_q;
  logic stub_read_q;
  logic [2:0] stub_index_q;
  logic config_read_q;
  logic [1:0] config_index_q;

  // frame counter
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_cycle <= 6'd0;
    end else begin
      frame_cycle <= frame_cycle + 6'd1;
    end
  end

  assign frame_end = frame_cycle == 6'd63;

  // load event
  // Ready is registered, so it reflects the FIFOs and the queue of frame cycle 62. Words found gone
  // then have been written before frame cycle 63, and the first read is in frame cycle 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= waiting & ~inner_holds_head & ~outer_holds_head & ~stub_holds_head;
    end
  end

  assign take = frame_end & head_ready;
  assign release_slot = frame_end & distributing;

  always_ff @(posedge clk) begin
    if (reset) begin
      distributing <= 1'b0;
    end else if (frame_end) begin
      distributing <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      load_slot <= head_slot;
      load_number <= head_number;
      inner_count <= head_inner_count;
      outer_count <= head_outer_count;
      stub_count <= head_stub_count;
    end
  end

  // schedule for the next cycle
  assign station_word = frame_cycle[5:1];
  assign station_write = frame_cycle[0];
  assign inner_read = distributing & ~frame_cycle[0] & ({1'b0, station_word} < inner_count);
  assign outer_read = distributing & ~frame_cycle[0] & ({1'b0, station_word} < outer_count);

  assign stub_word = 3'((frame_cycle - 6'd23) >> 1);
  assign stub_window = frame_cycle[0] & (frame_cycle >= 6'd23) & (frame_cycle <= 6'd37);
  assign stub_read = distributing & stub_window & ({1'b0, stub_word} < stub_count);

  assign config_number = 2'((frame_cycle - 6'd39) >> 1);
  assign config_window = frame_cycle[0] & (frame_cycle >= 6'd39) & (frame_cycle <= 6'd45);
  assign config_read = distributing & config_window;

  assign inner_pop = station_write & ~inner_empty;
  assign outer_pop = station_write & ~outer_empty;
  assign stub_pop = ~frame_cycle[0] & ~stub_empty;

  // SRAM inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      inner_ce <= 1'b0;
      inner_we <= 1'b0;
      outer_ce <= 1'b0;
      outer_we <= 1'b0;
      stub_ce <= 1'b0;
      stub_we <= 1'b0;
    end else begin
      inner_ce <= inner_pop | inner_read;
      inner_we <= inner_pop;
      outer_ce <= outer_pop | outer_read;
      outer_we <= outer_pop;
      stub_ce <= stub_pop | stub_read;
      stub_we <= stub_pop;
    end
  end

  always_ff @(posedge clk) begin
    inner_address <= station_write ? inner_head_address : {load_slot, station_word};
    outer_address <= station_write ? outer_head_address : {load_slot, station_word};
    stub_address <= frame_cycle[0] ? {load_slot, stub_word} : stub_head_address;
    inner_write_data <= inner_head_data;
    outer_write_data <= outer_head_data;
    stub_write_data <= stub_head_data;
  end

  // read tags, first alongside the SRAM inputs and then alongside rd_out
  always_ff @(posedge clk) begin
    if (reset) begin
      inner_read_q <= 1'b0;
      outer_read_q <= 1'b0;
      stub_read_q <= 1'b0;
      config_read_q <= 1'b0;
      inner_word_valid <= 1'b0;
      outer_word_valid <= 1'b0;
      stub_word_valid <= 1'b0;
      config_word_valid <= 1'b0;
    end else begin
      inner_read_q <= inner_read;
      outer_read_q <= outer_read;
      stub_read_q <= stub_read;
      config_read_q <= config_read;
      inner_word_valid <= inner_read_q;
      outer_word_valid <= outer_read_q;
      stub_word_valid <= stub_read_q;
      config_word_valid <= config_read_q;
    end
  end

  always_ff @(posedge clk) begin
    segment_index_q <= station_word;
    stub_index_q <= stub_word;
    config_index_q <= config_number;
    segment_index <= segment_index_q;
    stub_index <= stub_index_q;
    config_index <= config_index_q;
  end

endmodule
