// Event, word, candidate, saturation and dropped-peak counters in the core domain
module vtx_top_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  input  logic        event_accepted,
  input  logic        event_dropped,
  input  logic        inner_word_dropped,
  input  logic        outer_word_dropped,
  input  logic        stub_word_dropped,
  input  logic        candidate_sent,
  input  logic        saturation_valid,
  input  logic [10:0] saturation,
  input  logic [5:0]  peaks_dropped_step,

  output logic [31:0] events_accepted,
  output logic [31:0] events_dropped,
  output logic [31:0] inner_words_dropped,
  output logic [31:0] outer_words_dropped,
  output logic [31:0] stub_words_dropped,
  output logic [31:0] candidates_sent,
  output logic [31:0] saturated_votes,
  output logic [31:0] peaks_dropped
);

  logic [5:0] step;
  logic [10:0] saturation_step;
  logic [5:0] dropped_step;
  logic [12:0] saturation_low;
  logic [19:0] saturation_high_next;

  // The increments are registered first, so each counter is a plain adder stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      saturation_step <= '0;
      dropped_step <= '0;
    end else begin
      step <= {candidate_sent, stub_word_dropped, outer_word_dropped, inner_word_dropped,
               event_dropped, event_accepted};
      saturation_step <= saturation_valid ? saturation : 11'd0;
      dropped_step <= saturation_valid ? peaks_dropped_step : 6'd0;
    end
  end

  // saturation sum
  // The upper bits take a carry from a registered increment, which trails the count by one cycle.
  // That is safe because saturation is added at most once a frame.
  assign saturation_low = {1'b0, saturated_votes[11:0]} + {2'b00, saturation_step};

  // The clear comes from the register domain and wins over a count in the same cycle.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      events_accepted <= '0;
      events_dropped <= '0;
      inner_words_dropped <= '0;
      outer_words_dropped <= '0;
      stub_words_dropped <= '0;
      candidates_sent <= '0;
      saturated_votes <= '0;
      peaks_dropped <= '0;
      saturation_high_next <= 20'd1;
    end else begin
      events_accepted <= events_accepted + 32'(step[0]);
      events_dropped <= events_dropped + 32'(step[1]);
      inner_words_dropped <= inner_words_dropped + 32'(step[2]);
      outer_words_dropped <= outer_words_dropped + 32'(step[3]);
      stub_words_dropped <= stub_words_dropped + 32'(step[4]);
      candidates_sent <= candidates_sent + 32'(step[5]);
      peaks_dropped <= peaks_dropped + 32'(dropped_step);
      saturated_votes[11:0] <= saturation_low[11:0];
      if (saturation_low[12]) begin
        saturated_votes[31:12] <= saturation_high_next;
      end
      saturation_high_next <= saturated_votes[31:12] + 20'd1;
    end
  end

endmodule
