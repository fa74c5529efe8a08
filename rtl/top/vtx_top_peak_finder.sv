// Peak finder. The summed bin pairs stream in at two bins a cycle, in bin order, through a shift
// register that spans a radial row on each side, so each bin is judged against its eight neighbours
// five cycles after it arrives. A peak then goes into a list of four kept by value and bin index, and
// each peak that finds the list full drops one, which is counted for the event. The stream never stops,
// and neighbours beyond the histogram edge are masked by the bin's own position.
module vtx_top_peak_finder (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  frame_cycle,

  input  logic [8:0]  bin0,
  input  logic [8:0]  bin1,
  input  logic [10:0] event_saturation,
  input  logic        distributed,
  input  logic [7:0]  number,
  input  logic [8:0]  threshold,

  output logic        done,
  output logic [7:0]  done_number,
  output logic [2:0]  done_count,
  output logic [15:0] done_word [4],
  output logic [10:0] done_saturation,
  output logic [5:0]  done_dropped
);

  localparam int DEPTH = 11;
  localparam int LAST_RAD = vtx_pkg::RADIAL_BINS - 1;
  localparam logic [5:0] LAST_PAIR = 6'(vtx_pkg::BIN_PAIRS - 1);
  // bin pair 0 reaches the middle of the shift register this many cycles after frame cycle 0
  localparam logic [5:0] EVALUATION_OFFSET = 6'((vtx_pkg::CHAIN_LATENCY + 7) % vtx_pkg::FRAME_CYCLES);

  logic [8:0] even [DEPTH];
  logic [8:0] odd [DEPTH];
  logic [8:0] even_shift [1:DEPTH-1];
  logic [8:0] odd_shift [1:DEPTH-1];

  logic [5:0] pair;
  logic [3:0] rad;
  logic [1:0] trans_pair;
  logic lower_rad;
  logic upper_rad;
  logic lower_trans;
  logic upper_trans;
  logic even_peak;
  logic odd_peak;

  logic context_distributed;
  logic [7:0] context_number;
  logic [8:0] context_threshold;
  logic [10:0] context_saturation;

  logic peak_valid;
  logic [8:0] peak_value;
  logic [6:0] peak_bin;
  logic peak_first;
  logic peak_last;
  logic peak_distributed;
  logic [7:0] peak_number;
  logic [10:0] peak_saturation;

  logic [8:0] list_value [4];
  logic [6:0] list_bin [4];
  logic [3:0] list_valid;
  logic [8:0] base_value [4];
  logic [6:0] base_bin [4];
  logic [3:0] base_valid;
  logic [8:0] insert_value [4];
  logic [6:0] insert_bin [4];
  logic [3:0] insert_valid;
  logic [3:0] keep;
  logic peak_dropped;
  logic [5:0] dropped;
  logic [5:0] dropped_next;

  // shift register
  always_ff @(posedge clk) begin
    even_shift[1] <= bin0;
    odd_shift[1] <= bin1;
    for (int k = 2; k < DEPTH; k++) begin
      even_shift[k] <= even_shift[k-1];
      odd_shift[k] <= odd_shift[k-1];
    end
  end

  always_comb begin
    even[0] = bin0;
    odd[0] = bin1;
    for (int k = 1; k < DEPTH; k++) begin
      even[k] = even_shift[k];
      odd[k] = odd_shift[k];
    end
  end

  // event context, switched just before the event's bin pair 0 is judged
  always_ff @(posedge clk) begin
    if (reset) begin
      context_distributed <= 1'b0;
    end else if (pair == 6'd63) begin
      context_distributed <= distributed;
    end
  end

  always_ff @(posedge clk) begin
    if (pair == 6'd63) begin
      context_number <= number;
      context_threshold <= threshold;
      context_saturation <= event_saturation;
    end
  end

  // position of the judged pair
  assign pair = frame_cycle - EVALUATION_OFFSET;
  assign rad = pair[5:2];
  assign trans_pair = pair[1:0];
  assign lower_rad = rad != 4'd0;
  assign upper_rad = rad != 4'(LAST_RAD);
  assign lower_trans = trans_pair != 2'd0;
  assign upper_trans = trans_pair != 2'd3;

  // Each bin must beat a neighbour with a lower index and at least equal one with a higher index, so
  // a plateau yields its lowest bin. Bins 2p and 2p + 1 are neighbours, so at most one of them is a peak.
  always_comb begin
    even_peak = (even[5] != 9'd0) && (even[5] >= context_threshold);
    if (lower_rad) begin
      even_peak = even_peak && (even[5] > even[9]) && (even[5] > odd[9]);
      if (lower_trans) begin
        even_peak = even_peak && (even[5] > odd[10]);
      end
    end
    if (lower_trans) begin
      even_peak = even_peak && (even[5] > odd[6]);
    end
    even_peak = even_peak && (even[5] >= odd[5]);
    if (upper_rad) begin
      even_peak = even_peak && (even[5] >= even[1]) && (even[5] >= odd[1]);
      if (lower_trans) begin
        even_peak = even_peak && (even[5] >= odd[2]);
      end
    end

    odd_peak = (odd[5] != 9'd0) && (odd[5] >= context_threshold);
    if (lower_rad) begin
      odd_peak = odd_peak && (odd[5] > even[9]) && (odd[5] > odd[9]);
      if (upper_trans) begin
        odd_peak = odd_peak && (odd[5] > even[8]);
      end
    end
    odd_peak = odd_peak && (odd[5] > even[5]);
    if (upper_trans) begin
      odd_peak = odd_peak && (odd[5] >= even[4]);
    end
    if (upper_rad) begin
      odd_peak = odd_peak && (odd[5] >= even[1]) && (odd[5] >= odd[1]);
      if (upper_trans) begin
        odd_peak = odd_peak && (odd[5] >= even[0]);
      end
    end
  end

  // judged pair
  always_ff @(posedge clk) begin
    if (reset) begin
      peak_valid <= 1'b0;
      peak_first <= 1'b0;
      peak_last <= 1'b0;
      peak_distributed <= 1'b0;
    end else begin
      peak_valid <= context_distributed & ({1'b0, pair} < 7'(vtx_pkg::BIN_PAIRS)) & (even_peak | odd_peak);
      peak_first <= pair == 6'd0;
      peak_last <= pair == LAST_PAIR;
      peak_distributed <= context_distributed;
    end
  end

  always_ff @(posedge clk) begin
    peak_value <= odd_peak ? odd[5] : even[5];
    peak_bin <= {pair, odd_peak};
    peak_number <= context_number;
    peak_saturation <= context_saturation;
  end

  // list of the four largest
  // Peaks come in bin order, so a new peak goes behind every kept one that is at least as large.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_value[k] = list_value[k];
      base_bin[k] = list_bin[k];
      base_valid[k] = list_valid[k] & ~peak_first;
      keep[k] = base_valid[k] & (base_value[k] >= peak_value);
    end
    for (int k = 0; k < 4; k++) begin
      if (!peak_valid || keep[k]) begin
        insert_value[k] = base_value[k];
        insert_bin[k] = base_bin[k];
        insert_valid[k] = base_valid[k];
      end else if (k == 0 || keep[k-1]) begin
        insert_value[k] = peak_value;
        insert_bin[k] = peak_bin;
        insert_valid[k] = 1'b1;
      end else begin
        insert_value[k] = base_value[k-1];
        insert_bin[k] = base_bin[k-1];
        insert_valid[k] = base_valid[k-1];
      end
    end
  end

  // dropped peaks of the event
  // The list fills from the front, so a peak that arrives with the last place taken drops one peak.
  assign peak_dropped = peak_valid & base_valid[3];
  assign dropped_next = (peak_first ? 6'd0 : dropped) + 6'(peak_dropped);

  always_ff @(posedge clk) begin
    dropped <= dropped_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 4'd0;
    end else begin
      list_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      list_value[k] <= insert_value[k];
      list_bin[k] <= insert_bin[k];
    end
  end

  // finished event
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= peak_last & peak_distributed;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_last) begin
      done_number <= peak_number;
      done_saturation <= peak_saturation;
      done_count <= 3'(insert_valid[0]) + 3'(insert_valid[1]) + 3'(insert_valid[2]) + 3'(insert_valid[3]);
      done_dropped <= dropped_next;
      for (int k = 0; k < 4; k++) begin
        done_word[k] <= {insert_bin[k], insert_value[k]};
      end
    end
  end

endmodule
