diff --git a/model/vtx_model.py b/model/vtx_model.py
index 7bc8552..73eeac2 100644
--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -10,6 +10,7 @@ COLUMNS = 4
 SEGMENTS_PER_EVENT = 32
 STUBS_PER_EVENT = 8
 SATURATION = 31
+KEPT_PEAKS = 4
 MASK32 = 0xFFFF_FFFF
 
 INNER = 0
@@ -73,6 +74,7 @@ REG_WORDS_DROPPED_OUTER = 0x4C
 REG_WORDS_DROPPED_STUB = 0x50
 REG_CANDIDATES_SENT = 0x54
 REG_SATURATED_VOTES = 0x58
+REG_PEAKS_DROPPED = 0x5C  # release 1.1
 
 ID_VALUE = 0x56545831
 STAGED = (REG_CUT_X, REG_CUT_Y, REG_WINDOW, REG_BINMAP, REG_TILE_MASK, REG_PEAK)
@@ -93,7 +95,7 @@ STAGED_RESET = {
     REG_PEAK: 1,
 }
 COUNTERS = (REG_EVENTS_ACCEPTED, REG_EVENTS_DROPPED, REG_WORDS_DROPPED_INNER, REG_WORDS_DROPPED_OUTER,
-            REG_WORDS_DROPPED_STUB, REG_CANDIDATES_SENT, REG_SATURATED_VOTES)
+            REG_WORDS_DROPPED_STUB, REG_CANDIDATES_SENT, REG_SATURATED_VOTES, REG_PEAKS_DROPPED)
 
 
 def write_register(value, data, strb):
@@ -221,6 +223,7 @@ class EventResult:
     tile_votes: list
     peaks: list
     words: list
+    peaks_dropped: int = 0
 
 
 def histogram(inner_words, outer_words, stub_words, cfg):
@@ -259,8 +262,8 @@ def histogram(inner_words, outer_words, stub_words, cfg):
     return total, saturated, tile_saturated, tile_votes
 
 
-def find_peaks(hist, threshold):
-    """Kept peaks as (bin, H), largest H first and equal H by bin index."""
+def all_peaks(hist, threshold):
+    """Every peak as (bin, H), largest H first and equal H by bin index."""
     peaks = []
     for rad in range(RADIAL_BINS):
         for trans in range(TRANSVERSE_BINS):
@@ -284,7 +287,17 @@ def find_peaks(hist, threshold):
             if local_max:
                 peaks.append((index, value))
     peaks.sort(key=lambda p: (-p[1], p[0]))
-    return peaks[:4]
+    return peaks
+
+
+def find_peaks(hist, threshold):
+    """Kept peaks as (bin, H): the four largest of all_peaks."""
+    return all_peaks(hist, threshold)[:KEPT_PEAKS]
+
+
+def peaks_dropped(hist, threshold):
+    """Peaks of an event that are not sent because four were kept: P - 4 for P > 4 peaks, else 0."""
+    return max(0, len(all_peaks(hist, threshold)) - KEPT_PEAKS)
 
 
 def candidate_words(event_number, peaks):
@@ -301,8 +314,10 @@ def candidate_words(event_number, peaks):
 
 def process_event(event_number, inner_words, outer_words, stub_words, cfg):
     hist, saturated, tile_saturated, tile_votes = histogram(inner_words, outer_words, stub_words, cfg)
-    peaks = find_peaks(hist, cfg.threshold)
-    return EventResult(hist, saturated, tile_saturated, tile_votes, peaks, candidate_words(event_number, peaks))
+    every = all_peaks(hist, cfg.threshold)
+    peaks = every[:KEPT_PEAKS]
+    return EventResult(hist, saturated, tile_saturated, tile_votes, peaks, candidate_words(event_number, peaks),
+                       len(every) - len(peaks))
 
 
 # event assembler
@@ -452,6 +467,14 @@ def _self_test():
     assert find_peaks(hist, 1) == [(0, 3), (BINS - 1, 2)]
     assert find_peaks(hist, 3) == [(0, 3)]
     assert candidate_words(5, []) == [(0, 1, 5 << 16)]
+    # six peaks apart from each other: four are kept and two dropped, and none drop at a higher threshold
+    hist = [0] * BINS
+    for n, (rad, trans) in enumerate(((0, 0), (0, 7), (4, 2), (6, 6), (9, 0), (11, 7))):
+        hist[TRANSVERSE_BINS * rad + trans] = 2 + n
+    assert len(all_peaks(hist, 1)) == 6 and peaks_dropped(hist, 1) == 2
+    assert find_peaks(hist, 1) == all_peaks(hist, 1)[:4]
+    assert peaks_dropped(hist, 4) == 0 and len(find_peaks(hist, 4)) == 4
+    assert peaks_dropped([0] * BINS, 0) == 0
     cfg = replace(RESET_CONFIG, tile_mask=1)
     assert Config.from_registers(cfg.registers()) == cfg
 
diff --git a/tb/vtx_tb.sv b/tb/vtx_tb.sv
index 2988b65..20ef01f 100644
--- a/tb/vtx_tb.sv
+++ b/tb/vtx_tb.sv
@@ -1,4 +1,6 @@
-// Self-checking testbench of vtx_top, driven by the cases in tests/cases/
+// Self-checking testbench of vtx_top, driven by the cases that tests/gen_cases.py writes. Release 1.1's bench
+// runs from the project's root and reads the cases of the patched copy under build/vtx_top_eco1/src/tests/cases/,
+// or of the folder that +cases= names.
 `timescale 1ns/1ps
 
 module vtx_tb;
@@ -19,6 +21,9 @@ module vtx_tb;
   // event's words and for the frame start.
   localparam int LATENCY_LIMIT = 480;
   localparam int MAX_ERRORS = 20;
+  // No two peaks are neighbours, so a histogram of 8 x RADIAL_BINS bins (RADIAL_BINS at most 16) has at most 32
+  // peaks, and an event drops at most 28 of them. It bounds the figure of an event whose words are not checked.
+  localparam int MAX_PEAKS_DROPPED = 28;
 
   // op codes and flags, as written by tests/gen_cases.py
   localparam int OP_NOP = 0;
@@ -43,6 +48,9 @@ module vtx_tb;
   // param2 of reads and writes, above the ready hold in [7:0]
   localparam int P_EXACT = 1 << 8;
   localparam int P_EXACT_SOURCE = 1 << 9;
+  // The read of PEAKS_DROPPED is checked against the dropped peaks of the groups seen at the pins. With
+  // P_EXACT_SOURCE that figure must be known exactly.
+  localparam int P_SOURCE_PEAKS = 1 << 10;
 
   // ports
   logic clk = 1'b0;
@@ -136,13 +144,14 @@ module vtx_tb;
   //        OP_WRITE_TWICE: low and high[3:0] hold the second write's data and strobes, param2 the delays
   //        of the first AW, first W, second AW and second W in its four nibbles
   //   groups: event [7:0], reset epoch [15:8], optional [16], content unchecked [17], close cycle [55:24],
-  //        first alternative [71:56], alternatives [79:72]
-  //   alts: configuration index [7:0], first word [31:8], words [39:32], lost votes [63:40]
+  //        first alternative [71:56], alternatives [79:72], planned edge of the first word less the close cycle
+  //        [95:80] (0 when requests are not placed around it)
+  //   alts: configuration index [7:0], first word [31:8], words [39:32], lost votes [63:40], dropped peaks [71:64]
   //   words: {cand_valid, cand_last, cand_data}
   logic [103:0] stim [MAX_STIM];
   logic [191:0] ops [MAX_OPS];
   logic [95:0] groups [MAX_GROUPS];
-  logic [63:0] alts [MAX_ALTS];
+  logic [71:0] alts [MAX_ALTS];
   logic [25:0] words [MAX_WORDS];
   logic [31:0] sizes [6];
   int stim_length;
@@ -150,6 +159,7 @@ module vtx_tb;
   int group_count;
   string test_name;
   string case_dir;
+  string cases_root;
   int seed;
   real period_ns;
 
@@ -171,7 +181,8 @@ module vtx_tb;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 0;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
-    case_dir = (seed == 0) ? {"tests/cases/", test_name} : $sformatf("tests/cases/%s_%0d", test_name, seed);
+    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "build/vtx_top_eco1/src/tests/cases";
+    case_dir = (seed == 0) ? {cases_root, "/", test_name} : $sformatf("%s/%s_%0d", cases_root, test_name, seed);
     for (int i = 0; i < 6; i++) sizes[i] = '0;
     $readmemh({case_dir, "/sizes.hex"}, sizes);
     stim_length = sizes[0];
@@ -277,6 +288,24 @@ module vtx_tb;
   bit exact_cleared = 1'b0;
   int unsigned exact_clear_edge = 0;
 
+  // Dropped peaks, as PEAKS_DROPPED counts them. A group adds its figure on the edge before its first word is
+  // taken, and the bench adds the least and the most figure of the group's configurations when it sees that
+  // word, then narrows both to the configurations that match the group's words once it has them all. The sums
+  // hold every group whose first word was taken on that edge or before. Counts restart at a base edge:
+  // CTRL.CLEAR on edge E keeps the counts that land from E + 3 on, for reads accepted after E, and a core reset
+  // first sampled on L keeps none before L + 2, for reads accepted from L + 2 on.
+  int unsigned peaks_low_running = 0;
+  int unsigned peaks_high_running = 0;
+  int unsigned peaks_low_at_edge [MAX_STIM + 16384];
+  int unsigned peaks_high_at_edge [MAX_STIM + 16384];
+  int unsigned peaks_group_low = 0;
+  int unsigned peaks_group_high = 0;
+  int unsigned peaks_base_from [$];
+  int unsigned peaks_base_edge [$];
+  int peaks_events = 0;
+  int unsigned peaks_total = 0;
+  int unsigned planned_first = 0;
+
   // commits of this epoch, index 1 upwards
   int commit_count = 0;
   int unsigned commit_write_edge [MAX_COMMITS];
@@ -303,6 +332,43 @@ module vtx_tb;
     return 1'b1;
   endfunction
 
+  // least and most dropped-peak figure of the alternatives of a group, of all or of those matching its words
+  function automatic void alternative_peaks(logic [95:0] group, bit matching, int low, int high,
+                                            output int unsigned least, output int unsigned most);
+    bit found;
+    found = 1'b0;
+    least = 0;
+    most = MAX_PEAKS_DROPPED;
+    if (group[17]) return;
+    for (int a = group[71:56]; a < group[71:56] + group[79:72]; a++) begin
+      if (matching && !(alts[a][7:0] >= low && alts[a][7:0] <= high && alternative_matches(a, observed_count))) begin
+        continue;
+      end
+      if (!found || alts[a][71:64] < least) least = alts[a][71:64];
+      if (!found || alts[a][71:64] > most) most = alts[a][71:64];
+      found = 1'b1;
+    end
+    if (!found) begin
+      least = 0;
+      most = MAX_PEAKS_DROPPED;
+    end
+  endfunction
+
+  // Expected PEAKS_DROPPED for a read accepted on an edge, from the counts that landed after its base edge.
+  function automatic void peaks_expected(int unsigned read_edge, output int unsigned low, output int unsigned high);
+    int unsigned base;
+    base = 0;
+    for (int k = 0; k < peaks_base_from.size(); k++) begin
+      if (peaks_base_from[k] <= read_edge && peaks_base_edge[k] > base) base = peaks_base_edge[k];
+    end
+    low = 0;
+    high = 0;
+    if (read_edge > base && read_edge < MAX_STIM + 16384) begin
+      low = peaks_low_at_edge[read_edge] - peaks_low_at_edge[base];
+      high = peaks_high_at_edge[read_edge] - peaks_high_at_edge[base];
+    end
+  endfunction
+
   function automatic string show_alternative(int alt);
     string text;
     int offset;
@@ -319,6 +385,23 @@ module vtx_tb;
     return text;
   endfunction
 
+  // The figures of the configurations that match the group's words replace those added at its first word.
+  function automatic void narrow_peaks(logic [95:0] group, int low, int high);
+    int unsigned least;
+    int unsigned most;
+    alternative_peaks(group, 1'b1, low, high, least, most);
+    for (int unsigned e = first_out_edge; e < edge_count && e < MAX_STIM + 16384; e++) begin
+      peaks_low_at_edge[e] += least - peaks_group_low;
+      peaks_high_at_edge[e] -= peaks_group_high - most;
+    end
+    peaks_low_running += least - peaks_group_low;
+    peaks_high_running -= peaks_group_high - most;
+    peaks_total += least;
+    if (least > 0) peaks_events++;
+    peaks_group_low = least;
+    peaks_group_high = most;
+  endfunction
+
   function automatic void finish_group();
     logic [95:0] group;
     int first;
@@ -365,6 +448,7 @@ module vtx_tb;
       end else begin
         config_previous = alts[chosen][7:0];
         saturated_sum += alts[chosen][63:40];
+        narrow_peaks(group, low, high);
       end
     end
     if (edge_count - close > latency_max) latency_max = edge_count - close;
@@ -423,6 +507,8 @@ module vtx_tb;
         commit_count = 0;
         saturated_running = 0;
         exact_cleared = 1'b0;
+        peaks_base_from.push_back(edge_count + 2);
+        peaks_base_edge.push_back(edge_count + 2);
       end
       core_released = 1'b0;
       core_in_reset = 1'b1;
@@ -450,6 +536,18 @@ module vtx_tb;
         if (observed_count == 0) first_out_edge = edge_count;
         if (observed_count == 0 && group_pointer < group_count) begin
           saturated_running += alts[groups[group_pointer][71:56]][63:40];
+          alternative_peaks(groups[group_pointer], 1'b0, 0, 0, peaks_group_low, peaks_group_high);
+          peaks_low_running += peaks_group_low;
+          peaks_high_running += peaks_group_high;
+          planned_first = groups[group_pointer][55:24] + groups[group_pointer][95:80];
+          if (groups[group_pointer][95:80] != 0 && edge_count != planned_first) begin
+            fail($sformatf("first word of event %0d on edge %0d, planned for edge %0d: %s", groups[group_pointer][7:0],
+                           edge_count, planned_first, "the requests placed around it miss their edges"));
+          end
+          if ($test$plusargs("verbose")) begin
+            $display("event %0d first word at edge %0d, dropped peaks %0d to %0d", groups[group_pointer][7:0],
+                     edge_count, peaks_group_low, peaks_group_high);
+          end
         end
         if (observed_count < 8) observed[observed_count] = {cand_valid, cand_last, cand_data};
         observed_count++;
@@ -466,6 +564,10 @@ module vtx_tb;
       end
     end
     if (edge_count < MAX_STIM + 16384) saturated_at_edge[edge_count] = saturated_running;
+    if (edge_count < MAX_STIM + 16384) begin
+      peaks_low_at_edge[edge_count] = peaks_low_running;
+      peaks_high_at_edge[edge_count] = peaks_high_running;
+    end
   end
 
   // register interface reset tracking, in s_axi_aclk edges
@@ -705,6 +807,15 @@ module vtx_tb;
     end
   endtask
 
+  // CTRL.CLEAR, bit 8 of a write to CTRL with byte lane 1 enabled, restarts PEAKS_DROPPED from the counts that
+  // land from three edges after it, for reads accepted after the write's edge.
+  function automatic void note_clear(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, int unsigned effect);
+    if (addr[7:2] == 6'h01 && strb[1] && data[8]) begin
+      peaks_base_from.push_back(effect + 1);
+      peaks_base_edge.push_back(effect + 3);
+    end
+  endfunction
+
   // op executor
   initial begin : executor
     logic [191:0] op;
@@ -771,6 +882,7 @@ module vtx_tb;
           cleared_before = exact_cleared;
           clear_edge_before = exact_clear_edge;
           transfer(do_write, do_read, addr, read_addr, data, strb, param, read_delay, param2 & 255, result);
+          if (!result.aborted && do_write) note_clear(addr, data, strb, result.effect_edge);
           if (result.aborted) begin
             if (!(flags & F_MAY_ABORT)) fail($sformatf("op %0d at %02x cut by the register interface reset", i, addr));
           end else begin
@@ -849,6 +961,13 @@ module vtx_tb;
                 expected_low = low;
                 expected_high = low;
               end
+              if (param2 & P_SOURCE_PEAKS) begin
+                peaks_expected(result.read_edge, expected_low, expected_high);
+                if ((param2 & P_EXACT_SOURCE) && expected_low != expected_high) begin
+                  fail($sformatf("read %02x on edge %0d: the dropped peaks are known only as %0d to %0d, not exactly",
+                                 read_addr, result.read_edge, expected_low, expected_high));
+                end
+              end
               if (result.rdata < expected_low || result.rdata > expected_high) begin
                 if (expected_low == expected_high) begin
                   fail($sformatf("read %02x: %08x, expected %08x", read_addr, result.rdata, expected_low));
@@ -873,6 +992,9 @@ module vtx_tb;
           pair_strb[1] = high[3:0];
           for (int k = 0; k < 4; k++) pair_delay[k] = (param2 >> (4 * k)) & 15;
           write_twice(addr, pair_data, pair_strb, pair_delay, pair_resp, pair_effect, pair_aborted);
+          if (!pair_aborted) begin
+            for (int k = 0; k < 2; k++) note_clear(addr, pair_data[k], pair_strb[k], pair_effect[k]);
+          end
           if (pair_aborted) begin
             if (!(flags & F_MAY_ABORT)) fail($sformatf("op %0d at %02x cut by the register interface reset", i, addr));
           end else begin
@@ -925,6 +1047,7 @@ module vtx_tb;
     if (observed_count != 0) fail({"unfinished candidate group, ", show_observed()});
     $display("groups %0d, candidate words %0d, longest close-to-last-word latency %0d cycles, groups cut by a reset %0d",
              completions, candidate_count, latency_max, groups_cut);
+    $display("groups with dropped peaks %0d, dropped peaks %0d", peaks_events, peaks_total);
     if (sizes[5][0]) begin
       if (completions < 2) begin
         fail("no throughput figure without two events");
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 86bb380..313ec52 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -53,6 +53,9 @@ F_COMMIT_CLEARED = 1 << 11
 # param2 bits of reads and writes, above the ready hold
 P_EXACT = 1 << 8
 P_EXACT_SOURCE = 1 << 9
+# A read of PEAKS_DROPPED that the bench checks against the dropped peaks of the groups it sees at the pins,
+# exactly when P_EXACT_SOURCE is set too.
+P_SOURCE_PEAKS = 1 << 10
 
 OKAY = 0
 SLVERR = 2
@@ -153,6 +156,12 @@ class Case:
         self.counter_reads = []
         self.figure = 0
         self.unchecked = []
+        # reads of PEAKS_DROPPED with True (must be exact), False or None (exact when the model can tell)
+        self.peak_reads = []
+        # For events that requests are placed around, by close cycle: the edge of the first candidate word,
+        # which the bench checks, and the dropped peaks that the event was built for.
+        self.planned_first = {}
+        self.planned_drops = {}
 
     # per-cycle stimulus
 
@@ -283,11 +292,20 @@ class Case:
                 entry = self.read(addr, start=start, flags=flags | F_SOURCE_CANDIDATES | F_CHECK_DATA, note=note)
             elif addr == vm.REG_SATURATED_VOTES:
                 entry = self.read(addr, start=start, flags=flags | F_SOURCE_SATURATED | F_CHECK_DATA, note=note)
+            elif addr == vm.REG_PEAKS_DROPPED:
+                self.peaks_read(start=start, flags=flags, note=note)
             else:
                 entry = self.read(addr, start=start, flags=flags | F_CHECK_DATA, low=0, high=0, note=note)
                 self.counter_reads.append((entry, addr, tolerance))
             start = 0
 
+    def peaks_read(self, start=0, exact=None, flags=0, note=""):
+        """A read of PEAKS_DROPPED, checked by the bench against the groups it has seen."""
+        entry = self.read(vm.REG_PEAKS_DROPPED, start=start, flags=flags | F_CHECK_DATA, param2=P_SOURCE_PEAKS,
+                          note=note)
+        self.peak_reads.append((entry, exact))
+        return entry
+
     def clear_counters(self, start=0):
         entry = self.write(vm.REG_CTRL, 0x100, start=start, flags=F_CLEAR_SUMS | F_TIMED, note="clear")
         self.clears.append(entry)
@@ -363,6 +381,25 @@ class Case:
             self.groups.append(dict(event=event, optional=optional, unchecked=unchecked,
                                     alternatives=self.alternatives(event, resets)))
 
+        # A read of PEAKS_DROPPED is exact when each group that may come out before it, since the reset and the
+        # clear before it, has one figure of dropped peaks over all its configurations.
+        for entry, exact in self.peak_reads:
+            epoch = self.epochs[clamp(entry["begin_low"] - 4, 0, self.length - 1)]
+            cleared = max([k["begin_low"] for k in self.clears if k["begin_high"] < entry["begin_low"]], default=0)
+            known = all(not group["unchecked"]
+                        and len({result.peaks_dropped for _, result in group["alternatives"]}) == 1
+                        for group in self.groups
+                        if group["event"].epoch >= epoch and group["event"].cycle < entry["begin_high"]
+                        and group["event"].cycle + OUTPUT_LATENCY >= cleared)
+            assert known or exact is not True, (self.name, entry["note"], entry["start"])
+            if known and exact is not False:
+                entry["param2"] |= P_EXACT_SOURCE
+        for cycle, dropped in self.planned_drops.items():
+            group = [g for g in self.groups if g["event"].cycle == cycle]
+            assert len(group) == 1, (self.name, cycle)
+            figures = {result.peaks_dropped for _, result in group[0]["alternatives"]}
+            assert figures == {dropped}, (self.name, cycle, figures, dropped)
+
     def alternatives(self, event, resets):
         """Configurations that the event may be judged by, as (index, result)."""
         epoch_start = max([c for c in resets if c <= event.cycle], default=-1)
@@ -412,18 +449,21 @@ class Case:
         for group in self.groups:
             event = group["event"]
             flags = (G_OPTIONAL if group["optional"] else 0) | (G_ANY if group["unchecked"] else 0)
+            planned = self.planned_first.get(event.cycle, event.cycle) - event.cycle
+            assert 0 <= planned < 1 << 16, (self.name, event.cycle, planned)
             wait = self.queue_waits.get(event.cycle, 0)
             value = (event.number | event.epoch << 8 | flags << 16 | wait << 18 | event.cycle << 24
-                     | len(alt_lines) << 56 | len(group["alternatives"]) << 72)
+                     | len(alt_lines) << 56 | len(group["alternatives"]) << 72 | planned << 80)
             group_lines.append(f"{value:024x}")
             for index, result in group["alternatives"]:
-                value = index | len(word_lines) << 8 | len(result.words) << 32 | result.saturated << 40
-                alt_lines.append(f"{value:016x}")
+                value = (index | len(word_lines) << 8 | len(result.words) << 32 | result.saturated << 40
+                         | result.peaks_dropped << 64)
+                alt_lines.append(f"{value:018x}")
                 for valid, last, data in result.words:
                     word_lines.append(f"{valid << 25 | last << 24 | data:07x}")
         assert len(group_lines) <= MAX_GROUPS and len(alt_lines) <= MAX_ALTS and len(word_lines) <= MAX_WORDS
         self.write_hex(folder, "groups.hex", group_lines or ["0" * 24])
-        self.write_hex(folder, "alts.hex", alt_lines or ["0" * 16])
+        self.write_hex(folder, "alts.hex", alt_lines or ["0" * 18])
         self.write_hex(folder, "words.hex", word_lines or ["0" * 7])
         sizes = [self.length, len(self.ops), len(group_lines), len(alt_lines), len(word_lines), self.figure]
         self.write_hex(folder, "sizes.hex", [f"{v:08x}" for v in sizes])
@@ -469,6 +509,90 @@ def four_peak_crossing(case, rng, base, offsets, cfg=PHYSICS):
     return contents
 
 
+# events with a planned number of peaks, for the dropped-peak count
+
+def bin_centre(cfg, rad, trans):
+    """Point at the centre of a histogram bin under a configuration."""
+    return (cfg.x_origin + (rad << cfg.r_shift) + (1 << cfg.r_shift) // 2,
+            cfg.y_origin + (trans << cfg.t_shift) + (1 << cfg.t_shift) // 2)
+
+
+def count_peaks(contents, cfg):
+    return len(vm.all_peaks(vm.histogram(*contents, cfg)[0], cfg.threshold))
+
+
+def vertex_peaks_event(rng, cfg, peaks, lines=4, votes=True):
+    """Lines through vertices on bin centres two bins apart, one stub at each, drawn until the event has a given
+    number of peaks (at most eight, one for each stub). With lines = 1 every vertex has one crossing, so at a
+    threshold above 1 the event has votes and no peak."""
+    spots = [(rad, trans) for rad in range(0, vm.RADIAL_BINS, 2) for trans in range(0, vm.TRANSVERSE_BINS, 2)]
+    vertex_count = peaks if lines > 1 else 3
+    for _ in range(2000):
+        order = list(range(32))
+        rng.shuffle(order)
+        vertices = []
+        for n, (rad, trans) in enumerate(rng.sample(spots, vertex_count)):
+            x, y = bin_centre(cfg, rad, trans)
+            chosen = order[lines * n:lines * (n + 1)]
+            vertices.append((x, y, chosen, chosen))
+        contents = vertex_event(rng, vertices, spread=0)
+        if count_peaks(contents, cfg) == peaks and (votes or sum(vm.histogram(*contents, cfg)[0]) > 0):
+            return contents
+    raise AssertionError(("no event with this many peaks", peaks, lines))
+
+
+def far_stub_event(rng):
+    """Segments and stubs as in traffic, with the stubs far outside every cut and window: no vote, no peak."""
+    inner, outer, _ = vertex_event(rng, random_vertices(rng, 2))
+    return inner, outer, [vm.stub_word(rng.randint(-2000, -1500), rng.randint(-2000, -1500), 15) for _ in range(8)]
+
+
+# Lines of a grid event that vote nowhere lie here, beyond every stub's window.
+GRID_AWAY = 1800
+
+
+def grid_event(rng, cfg, rads, transes, confined=False):
+    """Vertical inner lines and horizontal outer lines that cross exactly on the centres of the bins rads x
+    transes, taken two apart so that every point is a peak. Stubs on the points cover them all.
+
+    Spread, each point takes votes from several tiles. Confined, the points of rads[a] take their inner lines
+    from inner group a mod 4 alone and those of transes[b] their outer lines from outer group b mod 4 alone, two
+    lines each, so the point (a, b) takes its 4 votes from tile 4 (a mod 4) + (b mod 4) alone. The other lines
+    of a group lie beyond every window.
+    """
+    xs = [bin_centre(cfg, rad, 0)[0] for rad in rads]
+    ys = [bin_centre(cfg, 0, trans)[1] for trans in transes]
+    quality = 3
+    if confined:
+        inner = [axis_line(True, GRID_AWAY, quality)] * 32
+        outer = [axis_line(False, GRID_AWAY, quality)] * 32
+        for a, x in enumerate(xs):
+            slot = 8 * (a % 4) + 2 * (a // 4)
+            inner[slot:slot + 2] = [axis_line(True, x, quality)] * 2
+        for b, y in enumerate(ys):
+            slot = 8 * (b % 4) + 2 * (b // 4)
+            outer[slot:slot + 2] = [axis_line(False, y, quality)] * 2
+    else:
+        inner = [axis_line(True, xs[k % len(xs)], quality) for k in range(32)]
+        outer = [axis_line(False, ys[k % len(ys)], quality) for k in range(32)]
+    stubs = []
+    for x in xs:
+        for y in ys:
+            if not any(abs(x - sx) <= cfg.win_x and abs(y - sy) <= cfg.win_y for sx, sy in stubs):
+                stubs.append((x, y))
+    assert len(stubs) <= 8, stubs
+    stub_words = [vm.stub_word(x, y, 15) for x, y in stubs]
+    rng.shuffle(stub_words)
+    contents = (inner, outer, stub_words)
+    assert count_peaks(contents, replace(cfg, tile_mask=0, threshold=1)) == len(xs) * len(ys), (rads, transes)
+    return contents
+
+
+# bins of the grid events, two apart: 24 peaks on all of them
+GRID_RADS = tuple(range(0, 12, 2))
+GRID_TRANSES = tuple(range(0, 8, 2))
+
+
 def start_case(case, cfg=None, reset_cycles=40):
     """Initial resets, an optional committed configuration and a throw-away first crossing."""
     case.core_reset(0, reset_cycles)
@@ -514,11 +638,39 @@ def case_workload():
         else:
             full_crossing(case, rng, base, STEADY)
         base += 64
+        if n in WORKLOAD_PEAK_READS:
+            case.peaks_read(start=base + OUTPUT_LATENCY, exact=True, note="dropped peaks in traffic")
+        if n == WORKLOAD_EVENTS // 2:
+            base = planned_peak_events(case, base)
     case.figure = 1
     finish_case(case)
     return case
 
 
+# Events of planned peak counts in the workload, from a seed of their own, under PHYSICS (threshold 2): stubs
+# far from every crossing (no vote), single votes below the threshold, then 4, 5, 8, 5 and 6 peaks. Reads of
+# PEAKS_DROPPED follow these events and the events of WORKLOAD_PEAK_READS.
+WORKLOAD_PEAKS = ("far", "below", 4, 5, 8, 5, 6)
+WORKLOAD_PEAK_READS = (20, 60, 80)
+
+
+def planned_peak_events(case, base):
+    """Workload events with a planned number of peaks, each followed by a read of PEAKS_DROPPED."""
+    rng = random.Random(121)
+    for plan in WORKLOAD_PEAKS:
+        if plan == "far":
+            contents = far_stub_event(rng)
+        elif plan == "below":
+            contents = vertex_peaks_event(rng, PHYSICS, 0, lines=1, votes=False)
+        else:
+            contents = vertex_peaks_event(rng, PHYSICS, plan)
+        case.crossing(base, contents, STEADY)
+        case.planned_drops[base + STEADY[2]] = max(0, plan - vm.KEPT_PEAKS) if isinstance(plan, int) else 0
+        case.peaks_read(start=base + OUTPUT_LATENCY, exact=True, note="planned peaks")
+        base += 64
+    return base
+
+
 def case_vertex7():
     """Last pairs of every tile against stubs that change from event to event, then saturation."""
     case = Case("vertex7", 102, "inner segment 7 vertices, stub valid bits, saturation")
@@ -896,19 +1048,60 @@ def case_core_reset():
     for _ in range(5):
         full_crossing(case, rng, base, STEADY)
         base += 64
+
+    # Dropped peaks through a core reset in the middle of counting, from a seed of their own. The active set is
+    # the reset one, whose threshold of 1 and wide windows give grid events up to 24 peaks. The reset comes after
+    # the first events have counted and before the last ones come out, with reads of PEAKS_DROPPED before it, in
+    # it and from the first edge after it, and the count restarts with the events after it.
+    rng = random.Random(123)
+    first = max(base, case.plan_high)
+    base = first
+    for rads, transes in RESET_PEAKS:
+        case.crossing(base, grid_event(rng, vm.RESET_CONFIG, rads, transes), STEADY)
+        case.planned_drops[base + STEADY[2]] = max(0, len(rads) * len(transes) - vm.KEPT_PEAKS)
+        base += 64
+    assert_at = first + 2 * 64 + STEADY[2] + OUTPUT_LATENCY
+    case.peaks_read(start=first + STEADY[2] + OUTPUT_LATENCY, exact=True, note="first event counted")
+    case.peaks_read(start=assert_at - 12, flags=F_TIMED, exact=True, note="before the reset")
+    case.core_reset(assert_at, 40)
+    release = assert_at + 40
+    case.read(vm.REG_PEAKS_DROPPED, 0, start=assert_at + 6, flags=F_TIMED)
+    case.read(vm.REG_STATUS, 2, start=assert_at + 22, flags=F_TIMED)
+    case.read(vm.REG_PEAKS_DROPPED, 0, start=release, flags=F_TIMED)
+    base = release + 40
+    full_crossing(case, rng, base, STEADY)
+    base += 64
+    first = base
+    for rads, transes in RESET_PEAKS[:3]:
+        case.crossing(base, grid_event(rng, vm.RESET_CONFIG, rads, transes), STEADY)
+        case.planned_drops[base + STEADY[2]] = max(0, len(rads) * len(transes) - vm.KEPT_PEAKS)
+        base += 64
+    case.peaks_read(start=first + 64 + STEADY[2] + OUTPUT_LATENCY, exact=True, note="after the reset")
     finish_case(case)
     return case
 
 
+# grid events of 24, 5, 12, 4, 24 and 24 peaks; the reset comes before the last ones come out
+RESET_PEAKS = ((GRID_RADS, GRID_TRANSES), (GRID_RADS[:5], (0,)), (GRID_RADS, (0, 4)), (GRID_RADS[:2], (2, 6)),
+               (GRID_RADS, GRID_TRANSES), (GRID_RADS, GRID_TRANSES))
+
+
 def case_axi_reset():
     case = Case("axi_reset", 106, "register interface reset alone")
     rng = case.rng
     base = start_case(case, PHYSICS) + 40
     schedule_start = case.plan_high + 10
     crossings = 40
-    for _ in range(crossings):
+    for n in range(crossings):
         full_crossing(case, rng, base, STEADY)
         base += 64
+        if n == 0:
+            # events with dropped peaks, from a seed of their own, for the count read after the last reset
+            peaks_rng = random.Random(124)
+            for peaks in (8, 6):
+                case.crossing(base, vertex_peaks_event(peaks_rng, PHYSICS, peaks), STEADY)
+                case.planned_drops[base + STEADY[2]] = peaks - vm.KEPT_PEAKS
+                base += 64
     end = base
     t = schedule_start
 
@@ -965,6 +1158,13 @@ def case_axi_reset():
     case.read(vm.REG_STATUS, 0, start=frame + 76, flags=F_TIMED)
     case.read(vm.REG_PEAK, 1)
     case.poll_commit()
+
+    # PEAKS_DROPPED keeps its count through the register interface reset, read on the first edge after it
+    t = case.plan_high + 40
+    t += t % 2
+    case.axi_reset(t, 16)
+    case.peaks_read(start=t + 16, flags=F_TIMED | F_FIRST_AFTER_RESET, exact=True, note="first read after aresetn")
+    case.staged = dict(vm.STAGED_RESET)
     assert case.plan_high < end - 200, (case.plan_high, end)
     finish_case(case)
     return case
@@ -1000,6 +1200,10 @@ def case_both_resets():
         release = point + max(core_delta, axi_delta) + 16
         release += release % 2
         case.staged = dict(vm.STAGED_RESET)
+        # PEAKS_DROPPED cleared on the first edge that takes a read after the register interface reset
+        axi_release = point + axi_delta + 16
+        axi_release += axi_release % 2
+        case.read(vm.REG_PEAKS_DROPPED, 0, start=axi_release, flags=F_TIMED | F_FIRST_AFTER_RESET)
         case.read(vm.REG_STATUS, 0, start=release + 60, flags=F_TIMED)
         for addr in vm.STAGED:
             case.read(addr, vm.STAGED_RESET[addr])
@@ -1037,10 +1241,41 @@ def case_mask():
     for _ in range(6):
         full_crossing(case, rng, base, STEADY)
         base += 64
+
+    # Dropped peaks of masked tiles, from a seed of their own. Each point of a confined grid event takes its
+    # votes from one tile, so a masked tile takes its points out of the histogram and out of the count. The
+    # reset windows and a low threshold make all 24 points peaks; a threshold above their 4 votes leaves none.
+    # A clear at a quiet point first leaves only these events in the count.
+    rng = random.Random(122)
+    case.barrier(base, delay=60)
+    case.plan_high = max(case.plan_high, base + OUTPUT_LATENCY + 60)
+    case.clear_counters(start=case.plan_high + 10)
+    base = case.plan_high + 20
+    for mask, threshold, drops in MASKED_PEAKS:
+        cfg = replace(vm.RESET_CONFIG, tile_mask=mask, threshold=threshold)
+        base = quiet_commit(case, cfg, base, delay=60)
+        for _ in range(2):
+            case.crossing(base, grid_event(rng, cfg, GRID_RADS, GRID_TRANSES, confined=True), STEADY)
+            case.planned_drops[base + STEADY[2]] = drops
+            base += 64
+        case.peaks_read(start=base + OUTPUT_LATENCY, exact=True, note=f"mask {mask:04x}")
+    # a long run of the last set, which takes the count past 2^9
+    for n in range(MASKED_RUN):
+        case.crossing(base, grid_event(rng, cfg, GRID_RADS, GRID_TRANSES, confined=True), STEADY)
+        case.planned_drops[base + STEADY[2]] = drops
+        base += 64
+        if n % 8 == 7:
+            case.peaks_read(start=base + OUTPUT_LATENCY, exact=True, note="long run")
     finish_case(case)
     return case
 
 
+# TILE_MASK, threshold and dropped peaks of each confined grid event. Tile 0 holds 2 of the 24 points, tiles 0,
+# 5, 10 and 15 hold 6, tile 12 holds 1, and all tiles masked leave a single word without a peak.
+MASKED_PEAKS = ((0, 1, 20), (0x0001, 1, 18), (0x8421, 0, 14), (0xFFFF, 1, 0), (0, 5, 0), (0x1000, 4, 19))
+MASKED_RUN = 24
+
+
 def late_words_frames(case, old, new):
     """After a core reset, each event closes 30 cycles before its frame start while eight words of the
     next event on every link arrive in the last cycles before that frame start. The event must still be
@@ -1133,13 +1368,16 @@ def case_registers():
     for addr in vm.COUNTERS:
         case.read(addr, 0)
     case.read(vm.REG_CTRL, 0, resp=SLVERR)
-    for addr in (0x0C, 0x28, 0x3C, 0x5C, 0x80, 0xFC):
+    # 0x5C holds PEAKS_DROPPED from release 1.1, so 0x60 is the unmapped word after the counters.
+    for addr in (0x0C, 0x28, 0x3C, 0x60, 0x80, 0xFC):
         case.read(addr, 0, resp=SLVERR)
-    for addr in (vm.REG_ID, vm.REG_STATUS, vm.REG_EVENTS_ACCEPTED, vm.REG_SATURATED_VOTES, 0x0C, 0x60, 0xFC):
+    for addr in (vm.REG_ID, vm.REG_STATUS, vm.REG_EVENTS_ACCEPTED, vm.REG_SATURATED_VOTES, vm.REG_PEAKS_DROPPED, 0x0C,
+                 0x60, 0xFC):
         case.write(addr, 0xFFFF_FFFF, resp=SLVERR)
     case.read(vm.REG_ID, vm.ID_VALUE)
     case.read(vm.REG_STATUS, 0)
     case.read(vm.REG_EVENTS_ACCEPTED, 0)
+    case.read(vm.REG_PEAKS_DROPPED, 0)
 
     # field masks, byte strobes, address bits [1:0] and channel order
     for addr in vm.STAGED:
@@ -1207,6 +1445,9 @@ def case_registers():
     while not (abs((t - first - STEADY[2] + 32) % 64 - 32) >= 24 and 28 <= t - case.frame_start_after(t) + 64 <= 52):
         t += 1
     case.clear_counters(start=t)
+    # PEAKS_DROPPED from the pins while the traffic goes on after the clear
+    for delay in (20, 150, 300):
+        case.peaks_read(start=t + delay, flags=F_TIMED, exact=True, note="after a clear in traffic")
     settle(case)
 
     # The resets of the exact part wait for the final reads, with room for candidates that come out late.
@@ -1742,7 +1983,11 @@ class CollisionCase(Case):
     def note_read(self, entry, addr, edge, expect):
         if expect is not None:
             return
-        if addr == vm.REG_STATUS:
+        if addr == vm.REG_PEAKS_DROPPED:
+            # checked by the bench against the groups it sees at the pins, exactly
+            entry["param2"] |= P_SOURCE_PEAKS
+            self.peak_reads.append((entry, True))
+        elif addr == vm.REG_STATUS:
             self.status_reads.append((entry, edge))
         elif addr in vm.COUNTERS:
             self.model_reads.append((entry, addr, edge))
@@ -1894,13 +2139,27 @@ def colliding_requests(case, origin):
     case.read(vm.REG_ID, vm.ID_VALUE, start=origin + 20)
     release = origin + 40
 
-    # Traffic in every frame from the second, which carries the first (dropped) event after the reset.
-    def traffic(release, first, count, saturating=()):
+    # Traffic in every frame from the second, which carries the first (dropped) event after the reset. Frames
+    # in peaks carry grid events with dropped peaks under the reset set, which is active there, from a seed of
+    # their own; their telling events are still drawn, so the other frames keep theirs. Requests sit around
+    # the first words of the frames in planned and in peaks, and the bench checks the edge of each.
+    peaks_rng = random.Random(125)
+
+    def traffic(release, first, count, saturating=(), planned=(), peaks=None):
+        peaks = peaks or {}
         for n in range(first, first + count):
             frame = case.frame_start(release, n)
-            case.event_for_frame(frame, telling_event(rng, configs, saturate=n in saturating))
-
-    traffic(release, 1, 40, saturating=(6, 7, 34, 35, 36, 37))
+            contents = telling_event(rng, configs, saturate=n in saturating)
+            if n in peaks:
+                rads, transes = peaks[n]
+                contents = grid_event(peaks_rng, vm.RESET_CONFIG, rads, transes)
+                case.planned_drops[frame - COLLISION_CLOSE] = max(0, len(rads) * len(transes) - vm.KEPT_PEAKS)
+            if n in planned or n in peaks:
+                case.planned_first[frame - COLLISION_CLOSE] = frame + FIRST_WORD_OFFSET
+            case.event_for_frame(frame, contents)
+
+    traffic(release, 1, 40, saturating=(6, 7, 34, 35, 36, 37), planned=(34, 35, 36, 37),
+            peaks={38: (GRID_RADS, GRID_TRANSES), 39: (GRID_RADS, (0, 4)), 40: (GRID_RADS[:5], (2,))})
 
     # two writes to one register, each channel's second beat offered at once or a few cycles late
     pairs = [(vm.REG_CUT_X, 0xF, 0xF, 0x0000), (vm.REG_WINDOW, 0xF, 0x5, 0x0020), (vm.REG_BINMAP, 0xF, 0xA, 0x0002),
@@ -2000,6 +2259,22 @@ def colliding_requests(case, origin):
     for offset, addr in ((-2, saturated), (4, sent), (64, sent), (70, saturated), (130, sent), (136, saturated),
                          (192, saturated), (198, sent)):
         case.source_read(addr, first_word + offset)
+
+    # PEAKS_DROPPED lands on F - 1, where F is the edge that takes an event's first word, here an even edge. A
+    # CLEAR on F - 2 loses the 20 of frame 38 and a read on that edge sees the count before the clear. A CLEAR on
+    # F - 4 keeps the 8 of frame 39, which a read on F already sees. Frame 40 adds 1 between reads on F - 6 and F.
+    peaks = vm.REG_PEAKS_DROPPED
+    first_word = case.frame_start(release, 38) + FIRST_WORD_OFFSET
+    case.exact_read(peaks, first_word - 10)
+    case.write_read(vm.REG_CTRL, 0x100, peaks, first_word - 2, flags=F_CLEAR_SUMS, note="clear on F - 2")
+    case.exact_read(peaks, first_word + 4)
+    first_word += 64
+    case.write_read(vm.REG_CTRL, 0x100, peaks, first_word - 4, read_delay=2, flags=F_CLEAR_SUMS,
+                    note="clear on F - 4, read on F")
+    case.exact_read(peaks, first_word + 8)
+    first_word += 64
+    case.exact_read(peaks, first_word - 6)
+    case.exact_read(peaks, first_word)
     last_frame = case.frame_start(release, 40)
     assert case.plan_high < last_frame + 300
 
@@ -2049,7 +2324,8 @@ def colliding_requests(case, origin):
     case.exact_read(vm.REG_EVENTS_DROPPED, windows[0] + 32 + TIMEOUT_COUNT_DELAY)
     case.exact_read(vm.REG_EVENTS_DROPPED, windows[1] + 32 + TIMEOUT_COUNT_DELAY + 1)
     case.exact_read(vm.REG_WORDS_DROPPED_INNER, windows[1] + 62)
-    traffic(release, 8, 30, saturating=(32, 33))
+    traffic(release, 8, 30, saturating=(32, 33), planned=(32, 33),
+            peaks={34: (GRID_RADS, GRID_TRANSES), 35: (GRID_RADS[:4], (0, 4)), 36: (GRID_RADS, GRID_TRANSES)})
 
     # COMMIT around a frame start on an s_axi_aclk edge: one cycle before, in the same cycle, one cycle after
     frame = case.frame_start(release, 11)
@@ -2108,8 +2384,26 @@ def colliding_requests(case, origin):
     case.plan_high = first_word - 1
     for offset, addr in ((-1, saturated), (5, sent), (65, sent), (71, saturated)):
         case.source_read(addr, first_word + offset)
+
+    # With F odd, a CLEAR on F - 3 loses the 20 of frame 34, with reads on F - 1 (0 in the clear) and F + 5.
+    # Frame 35 adds 4 between reads on F - 1 and F + 5. In frame 36 a write to PEAKS_DROPPED and a read of it
+    # meet on F - 1: the write gets SLVERR, the read sees the count before the 20 land, and later reads see
+    # the count with them, also after a second write.
+    first_word = case.frame_start(release, 34) + FIRST_WORD_OFFSET
+    case.write_read(vm.REG_CTRL, 0x100, peaks, first_word - 3, read_delay=1, flags=F_CLEAR_SUMS,
+                    note="clear on F - 3, read on F - 1")
+    case.exact_read(peaks, first_word + 5)
+    first_word += 64
+    case.exact_read(peaks, first_word - 1)
+    case.exact_read(peaks, first_word + 5)
+    first_word += 64
+    case.write_read(peaks, 0, peaks, first_word - 1, resp=SLVERR, note="write and read of PEAKS_DROPPED")
+    case.exact_read(peaks, first_word + 5)
+    case.exact_write(peaks, 0xFFFF_FFFF, first_word + 11, resp=SLVERR)
+    case.exact_read(peaks, first_word + 17)
+    # These requests reach past the last frame of this traffic, and end well before the next reset's.
     last_frame = case.frame_start(release, 37)
-    assert case.plan_high < last_frame
+    assert case.plan_high < last_frame + 300
 
     # rst_n with a commit accepted on the cancel edge, which stays pending, released at an even edge
     low = last_frame + 500
@@ -2148,6 +2442,8 @@ def colliding_requests(case, origin):
     case.exact_read(vm.REG_STATUS, low + 1)
     case.core_reset(low, 20)
     release = low + 20
+    # PEAKS_DROPPED on R + 1, the first edge after this odd R to take a read, still in the reset
+    case.exact_read(vm.REG_PEAKS_DROPPED, release + 1)
     for cycle in range(release, release + 60):
         case.word(vm.INNER, cycle, rng.getrandbits(34))
     low = release + 60 + release % 2
@@ -2155,6 +2451,35 @@ def colliding_requests(case, origin):
     case.exact_read(vm.REG_WORDS_DROPPED_INNER, low + 2)
     case.core_reset(low, 16)
 
+    # PEAKS_DROPPED through a core reset first sampled on an even edge L, after two events that drop 20 and 8
+    # peaks: a read on L - 4 sees the count, one on L + 2, the first edge on which the interface gives 0, sees
+    # 0, and so do a read in the reset and one on R + 2, the first after the core leaves it.
+    release = low + 16
+    traffic(release, 1, 3, peaks={2: (GRID_RADS, GRID_TRANSES), 3: (GRID_RADS, (0, 4))})
+    low = case.frame_start(release, 3) + FIRST_WORD_OFFSET + 40
+    low += low % 2
+    case.exact_read(peaks, low - 4)
+    case.exact_read(peaks, low + 2)
+    case.exact_read(peaks, low + 8)
+    case.core_reset(low, 16)
+    case.exact_read(peaks, low + 16 + 2)
+
+    # A core reset first sampled on L = F - 3 of an event that drops 8 peaks, whose count would land on
+    # L + 2 and whose words would leave from L + 3: that event adds nothing, neither before the reset nor
+    # after it. Reads on L - 7 and L + 1 see the 20 of the event before it, and reads from L + 7 see 0.
+    release = low + 16
+    traffic(release, 1, 3, peaks={2: (GRID_RADS, GRID_TRANSES), 3: (GRID_RADS, (0, 4))})
+    low = case.frame_start(release, 3) + FIRST_WORD_OFFSET - 3
+    assert low % 2
+    case.exact_read(peaks, low - 7)
+    case.exact_read(peaks, low + 1)
+    case.exact_read(peaks, low + 7)
+    case.core_reset(low, 16)
+    release = low + 16
+    case.exact_read(peaks, release + 1)
+    case.exact_read(peaks, release + 7)
+    case.exact_read(peaks, release + 61)
+
 
 def all_cases():
     cases = [case_workload(), case_vertex7(), case_burst(), case_errors()]
