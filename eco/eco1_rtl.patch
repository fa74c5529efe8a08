diff --git a/rtl/top/vtx_top.sv b/rtl/top/vtx_top.sv
index f0b3183..3a43202 100644
--- a/rtl/top/vtx_top.sv
+++ b/rtl/top/vtx_top.sv
@@ -190,6 +190,7 @@ module vtx_top (
   logic [2:0] done_count;
   logic [15:0] done_word [4];
   logic [10:0] done_saturation;
+  logic [5:0] done_dropped;
 
   // counters
   logic [31:0] events_accepted;
@@ -199,6 +200,7 @@ module vtx_top (
   logic [31:0] stub_words_dropped;
   logic [31:0] candidates_sent;
   logic [31:0] saturated_votes;
+  logic [31:0] peaks_dropped;
 
   // The protection and low address bits are ignored, and the top's own chains are stitched after
   // synthesis.
@@ -572,7 +574,8 @@ module vtx_top (
     .done_number(done_number),
     .done_count(done_count),
     .done_word(done_word),
-    .done_saturation(done_saturation)
+    .done_saturation(done_saturation),
+    .done_dropped(done_dropped)
   );
 
   vtx_top_candidate_output candidate_output (
@@ -619,6 +622,7 @@ module vtx_top (
     .stub_words_dropped(stub_words_dropped),
     .candidates_sent(candidates_sent),
     .saturated_votes(saturated_votes),
+    .peaks_dropped(peaks_dropped),
     .x_min(staged_x_min),
     .x_max(staged_x_max),
     .y_min(staged_y_min),
@@ -647,13 +651,15 @@ module vtx_top (
     .candidate_sent(cand_valid),
     .saturation_valid(done),
     .saturation(done_saturation),
+    .peaks_dropped_step(done_dropped),
     .events_accepted(events_accepted),
     .events_dropped(events_dropped),
     .inner_words_dropped(inner_words_dropped),
     .outer_words_dropped(outer_words_dropped),
     .stub_words_dropped(stub_words_dropped),
     .candidates_sent(candidates_sent),
-    .saturated_votes(saturated_votes)
+    .saturated_votes(saturated_votes),
+    .peaks_dropped(peaks_dropped)
   );
 
 endmodule
diff --git a/rtl/top/vtx_top_counters.sv b/rtl/top/vtx_top_counters.sv
index 26d0012..102d565 100644
--- a/rtl/top/vtx_top_counters.sv
+++ b/rtl/top/vtx_top_counters.sv
@@ -1,4 +1,4 @@
-// Event, word, candidate and saturation counters in the core domain
+// Event, word, candidate, saturation and dropped-peak counters in the core domain
 module vtx_top_counters (
   input  logic        clk,
   input  logic        reset,
@@ -12,6 +12,7 @@ module vtx_top_counters (
   input  logic        candidate_sent,
   input  logic        saturation_valid,
   input  logic [10:0] saturation,
+  input  logic [5:0]  peaks_dropped_step,
 
   output logic [31:0] events_accepted,
   output logic [31:0] events_dropped,
@@ -19,11 +20,13 @@ module vtx_top_counters (
   output logic [31:0] outer_words_dropped,
   output logic [31:0] stub_words_dropped,
   output logic [31:0] candidates_sent,
-  output logic [31:0] saturated_votes
+  output logic [31:0] saturated_votes,
+  output logic [31:0] peaks_dropped
 );
 
   logic [5:0] step;
   logic [10:0] saturation_step;
+  logic [5:0] dropped_step;
   logic [12:0] saturation_low;
   logic [19:0] saturation_high_next;
 
@@ -32,10 +35,12 @@ module vtx_top_counters (
     if (reset) begin
       step <= '0;
       saturation_step <= '0;
+      dropped_step <= '0;
     end else begin
       step <= {candidate_sent, stub_word_dropped, outer_word_dropped, inner_word_dropped,
                event_dropped, event_accepted};
       saturation_step <= saturation_valid ? saturation : 11'd0;
+      dropped_step <= saturation_valid ? peaks_dropped_step : 6'd0;
     end
   end
 
@@ -54,6 +59,7 @@ module vtx_top_counters (
       stub_words_dropped <= '0;
       candidates_sent <= '0;
       saturated_votes <= '0;
+      peaks_dropped <= '0;
       saturation_high_next <= 20'd1;
     end else begin
       events_accepted <= events_accepted + 32'(step[0]);
@@ -62,6 +68,7 @@ module vtx_top_counters (
       outer_words_dropped <= outer_words_dropped + 32'(step[3]);
       stub_words_dropped <= stub_words_dropped + 32'(step[4]);
       candidates_sent <= candidates_sent + 32'(step[5]);
+      peaks_dropped <= peaks_dropped + 32'(dropped_step);
       saturated_votes[11:0] <= saturation_low[11:0];
       if (saturation_low[12]) begin
         saturated_votes[31:12] <= saturation_high_next;
diff --git a/rtl/top/vtx_top_peak_finder.sv b/rtl/top/vtx_top_peak_finder.sv
index 771e72a..245635b 100644
--- a/rtl/top/vtx_top_peak_finder.sv
+++ b/rtl/top/vtx_top_peak_finder.sv
@@ -1,7 +1,8 @@
 // Peak finder. The summed bin pairs stream in at two bins a cycle, in bin order, through a shift
 // register that spans a radial row on each side, so each bin is judged against its eight neighbours
-// five cycles after it arrives. A peak then goes into a list of four kept by value and bin index. The
-// stream never stops, and neighbours beyond the histogram edge are masked by the bin's own position.
+// five cycles after it arrives. A peak then goes into a list of four kept by value and bin index, and
+// each peak that finds the list full drops one, which is counted for the event. The stream never stops,
+// and neighbours beyond the histogram edge are masked by the bin's own position.
 module vtx_top_peak_finder (
   input  logic        clk,
   input  logic        reset,
@@ -18,7 +19,8 @@ module vtx_top_peak_finder (
   output logic [7:0]  done_number,
   output logic [2:0]  done_count,
   output logic [15:0] done_word [4],
-  output logic [10:0] done_saturation
+  output logic [10:0] done_saturation,
+  output logic [5:0]  done_dropped
 );
 
   localparam int DEPTH = 11;
@@ -66,6 +68,9 @@ module vtx_top_peak_finder (
   logic [6:0] insert_bin [4];
   logic [3:0] insert_valid;
   logic [3:0] keep;
+  logic peak_dropped;
+  logic [5:0] dropped;
+  logic [5:0] dropped_next;
 
   // shift register
   always_ff @(posedge clk) begin
@@ -200,6 +205,15 @@ module vtx_top_peak_finder (
     end
   end
 
+  // dropped peaks of the event
+  // The list fills from the front, so a peak that arrives with the last place taken drops one peak.
+  assign peak_dropped = peak_valid & base_valid[3];
+  assign dropped_next = (peak_first ? 6'd0 : dropped) + 6'(peak_dropped);
+
+  always_ff @(posedge clk) begin
+    dropped <= dropped_next;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       list_valid <= 4'd0;
@@ -229,6 +243,7 @@ module vtx_top_peak_finder (
       done_number <= peak_number;
       done_saturation <= peak_saturation;
       done_count <= 3'(insert_valid[0]) + 3'(insert_valid[1]) + 3'(insert_valid[2]) + 3'(insert_valid[3]);
+      done_dropped <= dropped_next;
       for (int k = 0; k < 4; k++) begin
         done_word[k] <= {insert_bin[k], insert_value[k]};
       end
diff --git a/rtl/top/vtx_top_registers.sv b/rtl/top/vtx_top_registers.sv
index b84d58f..5053786 100644
--- a/rtl/top/vtx_top_registers.sv
+++ b/rtl/top/vtx_top_registers.sv
@@ -35,6 +35,7 @@ module vtx_top_registers (
   input  logic [31:0] stub_words_dropped,
   input  logic [31:0] candidates_sent,
   input  logic [31:0] saturated_votes,
+  input  logic [31:0] peaks_dropped,
 
   output logic [11:0] x_min,
   output logic [11:0] x_max,
@@ -72,6 +73,7 @@ module vtx_top_registers (
   localparam logic [5:0] WORDS_DROPPED_STUB = 6'h14;
   localparam logic [5:0] CANDIDATES_SENT = 6'h15;
   localparam logic [5:0] SATURATED_VOTES = 6'h16;
+  localparam logic [5:0] PEAKS_DROPPED = 6'h17;
 
   logic address_held;
   logic [5:0] held_address;
@@ -244,6 +246,7 @@ module vtx_top_registers (
       WORDS_DROPPED_STUB: read_value = core_reset ? 32'd0 : stub_words_dropped;
       CANDIDATES_SENT: read_value = core_reset ? 32'd0 : candidates_sent;
       SATURATED_VOTES: read_value = core_reset ? 32'd0 : saturated_votes;
+      PEAKS_DROPPED: read_value = core_reset ? 32'd0 : peaks_dropped;
       default: read_error = 1'b1;
     endcase
   end
