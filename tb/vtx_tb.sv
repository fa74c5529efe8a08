// Self-checking testbench of vtx_top, driven by the cases in tests/cases/
`timescale 1ns/1ps

module vtx_tb;

  localparam int MAX_STIM = 36864;
  localparam int MAX_OPS = 2048;
  localparam int MAX_GROUPS = 2048;
  localparam int MAX_ALTS = 8192;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_COMMITS = 64;

  // Outputs must be idle from this many edges after the first edge that samples rst_n low:
  // two synchronizer flops, then the edge at which every core register takes the reset.
  localparam int RESET_EFFECT = 3;
  // The first AXI handshake is on the third s_axi_aclk edge after the release, in clk edges.
  localparam int AXI_FIRST_HANDSHAKE = 4;
  // An event distributed in frame F is out by the end of frame F + 4; this adds the wait for the
  // event's words and for the frame start.
  localparam int LATENCY_LIMIT = 480;
  localparam int MAX_ERRORS = 20;
  // No two peaks are neighbours, so a histogram of 8 x RADIAL_BINS bins (RADIAL_BINS at most 16) has at most 32
  // peaks, and an event drops at most 28 of them. It bounds the figure of an event whose words are not checked.
  localparam int MAX_PEAKS_DROPPED = 28;

  // op codes and flags, as written by tests/gen_cases.py
  localparam int OP_NOP = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_POLL = 3;
  localparam int OP_BARRIER = 4;
  localparam int OP_WRITE_READ = 5;
  localparam int OP_READ_WRITE = 6;
  localparam int OP_END = 7;
  localparam int OP_WRITE_TWICE = 8;
  localparam int OP_ACROSS_RESET = 9;
  localparam int F_CHECK_RESP = 1 << 2;
  localparam int F_CHECK_DATA = 1 << 3;
  localparam int F_COMMIT = 1 << 4;
  localparam int F_MAY_ABORT = 1 << 5;
  localparam int F_FIRST_AFTER_RESET = 1 << 6;
  localparam int F_TIMED = 1 << 7;
  localparam int F_CLEAR_SUMS = 1 << 8;
  localparam int F_SOURCE_CANDIDATES = 1 << 9;
  localparam int F_SOURCE_SATURATED = 1 << 10;
  localparam int F_COMMIT_CLEARED = 1 << 11;
  // param2 of reads and writes, above the ready hold in [7:0]
  localparam int P_EXACT = 1 << 8;
  localparam int P_EXACT_SOURCE = 1 << 9;
  // The read of PEAKS_DROPPED is checked against the dropped peaks of the groups seen at the pins. With
  // P_EXACT_SOURCE that figure must be known exactly.
  localparam int P_SOURCE_PEAKS = 1 << 10;

  // ports
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n;
  logic link_inner_valid;
  logic [33:0] link_inner_data;
  logic link_inner_end;
  logic link_outer_valid;
  logic [33:0] link_outer_data;
  logic link_outer_end;
  logic link_stub_valid;
  logic [27:0] link_stub_data;
  logic link_stub_end;
  logic cand_valid;
  logic [23:0] cand_data;
  logic cand_last;
  logic s_axi_aresetn;
  logic [7:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  vtx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_inner_valid(link_inner_valid),
    .link_inner_data(link_inner_data),
    .link_inner_end(link_inner_end),
    .link_outer_valid(link_outer_valid),
    .link_outer_data(link_outer_data),
    .link_outer_end(link_outer_end),
    .link_stub_valid(link_stub_valid),
    .link_stub_data(link_stub_data),
    .link_stub_end(link_stub_end),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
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
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files, one record a line:
  //   stim: rst_n [0], s_axi_aresetn [1], inner valid, end, data [37:2], outer [73:38], stub [103:74]
  //   ops: start cycle [31:0], code [39:32], address [47:40], wstrb [51:48], flags [63:52], wdata [95:64],
  //        low and high expected data [159:96], param [175:160], param2 [191:176]
  //        OP_WRITE_READ: high holds the read address [7:0], read response [9:8] and read delay [15:12],
  //        and low the read data
  //        OP_WRITE_TWICE: low and high[3:0] hold the second write's data and strobes, param2 the delays
  //        of the first AW, first W, second AW and second W in its four nibbles
  //        OP_ACROSS_RESET: low holds the data read after the release and high the data written there, param
  //        the data and param2 the write [7:0] and read [15:8] addresses offered while s_axi_aresetn is low
  //        (none when param2 is 0)
  //   groups: event [7:0], reset epoch [15:8], optional [16], content unchecked [17], close cycle [55:24],
  //        first alternative [71:56], alternatives [79:72], planned edge of the first word less the close cycle
  //        [95:80] (0 when requests are not placed around it)
  //   alts: configuration index [7:0], first word [31:8], words [39:32], lost votes [63:40], dropped peaks [71:64]
  //   words: {cand_valid, cand_last, cand_data}
  logic [103:0] stim [MAX_STIM];
  logic [191:0] ops [MAX_OPS];
  logic [95:0] groups [MAX_GROUPS];
  logic [71:0] alts [MAX_ALTS];
  logic [25:0] words [MAX_WORDS];
  logic [31:0] sizes [6];
  int stim_length;
  int op_count;
  int group_count;
  string test_name;
  string case_dir;
  int seed;
  real period_ns;

  int errors = 0;
  int unsigned edge_count = 0;

  function automatic void fail(string message);
    $display("ERROR at edge %0d: %s", edge_count, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // setup and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    case_dir = (seed == 0) ? {"tests/cases/", test_name} : $sformatf("tests/cases/%s_%0d", test_name, seed);
    for (int i = 0; i < 6; i++) sizes[i] = '0;
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    stim_length = sizes[0];
    op_count = sizes[1];
    group_count = sizes[2];
    if (stim_length == 0 || op_count == 0) begin
      $display("ERROR: no case in %s", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, stim_length - 1);
    $readmemh({case_dir, "/ops.hex"}, ops, 0, op_count - 1);
    $readmemh({case_dir, "/groups.hex"}, groups, 0, (group_count > 0 ? group_count : 1) - 1);
    $readmemh({case_dir, "/alts.hex"}, alts, 0, (sizes[3] > 0 ? sizes[3] : 1) - 1);
    $readmemh({case_dir, "/words.hex"}, words, 0, (sizes[4] > 0 ? sizes[4] : 1) - 1);
    $display("case %s: %0d cycles, %0d ops, %0d candidate groups, period %f ns", case_dir, stim_length, op_count,
             group_count, period_ns);
  end

  initial begin
    #(0.001);
    forever begin
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // stimulus: line n is driven at the falling edge before edge n and sampled at edge n
  task automatic apply(int n);
    logic [103:0] line;
    line = (n < stim_length) ? stim[n] : 104'h3;
    rst_n = line[0];
    s_axi_aresetn = line[1];
    link_inner_valid = line[2];
    link_inner_end = line[3];
    link_inner_data = line[37:4];
    link_outer_valid = line[38];
    link_outer_end = line[39];
    link_outer_data = line[73:40];
    link_stub_valid = line[74];
    link_stub_end = line[75];
    link_stub_data = line[103:76];
  endtask

  initial begin
    #(0.0005);
    apply(0);
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) apply(edge_count);

  // Scan inputs change in every cycle while scan enable stays low, so they must not alter any result.
  always @(negedge clk) scan_in <= {scan_in[70:0], ~(scan_in[71] ^ scan_in[64])};

  // watchdog
  always @(posedge clk) begin
    if (stim_length > 0 && edge_count > stim_length + 8000) begin
      $display("ERROR: watchdog at edge %0d", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // core reset tracking
  int epoch = 0;
  bit core_released = 1'b0;
  bit ever_released = 1'b0;
  int unsigned reset_low_edge = 0;
  bit reset_pending_effect = 1'b0;
  bit core_in_reset = 1'b1;
  int unsigned core_release_edge = 0;

  // candidate checker state
  int group_pointer = 0;
  logic [25:0] observed [8];
  int observed_count = 0;
  int unsigned first_out_edge = 0;
  int config_previous = 0;
  int unsigned candidate_count = 0;
  int unsigned words_total = 0;
  int unsigned words_at_edge [MAX_STIM + 16384];
  int unsigned clear_edge = 0;
  int unsigned clear_slack_before = 0;
  int unsigned saturated_sum = 0;
  bit saturated_known = 1'b1;
  int unsigned last_word_edge = 0;
  int unsigned first_completion = 0;
  int unsigned last_completion = 0;
  int completions = 0;
  int unsigned latency_max = 0;
  int groups_cut = 0;

  // Exact counter sources. A group adds the lost votes of its first alternative when its first word is
  // seen, which is exact only in a reset epoch that gives every group one alternative. The sums restart at
  // every core reset.
  int unsigned saturated_running = 0;
  int unsigned saturated_at_edge [MAX_STIM + 16384];
  bit exact_cleared = 1'b0;
  int unsigned exact_clear_edge = 0;

  // Dropped peaks, as PEAKS_DROPPED counts them. A group adds its figure on the edge before its first word is
  // taken, and the bench adds the least and the most figure of the group's configurations when it sees that
  // word, then narrows both to the configurations that match the group's words once it has them all. The sums
  // hold every group whose first word was taken on that edge or before. Counts restart at a base edge:
  // CTRL.CLEAR on edge E keeps the counts that land from E + 3 on, for reads accepted after E, and a core reset
  // first sampled on L keeps none before L + 2, for reads accepted from L + 2 on.
  int unsigned peaks_low_running = 0;
  int unsigned peaks_high_running = 0;
  int unsigned peaks_low_at_edge [MAX_STIM + 16384];
  int unsigned peaks_high_at_edge [MAX_STIM + 16384];
  int unsigned peaks_group_low = 0;
  int unsigned peaks_group_high = 0;
  int unsigned peaks_base_from [$];
  int unsigned peaks_base_edge [$];
  int peaks_events = 0;
  int unsigned peaks_total = 0;
  int unsigned planned_first = 0;

  // commits of this epoch, index 1 upwards
  int commit_count = 0;
  int unsigned commit_write_edge [MAX_COMMITS];
  int unsigned commit_clear_edge [MAX_COMMITS];
  bit commit_cleared [MAX_COMMITS];

  function automatic bit alternative_matches(int alt, int count);
    int offset;
    if (alts[alt][39:32] != count) return 1'b0;
    offset = alts[alt][31:8];
    for (int i = 0; i < count; i++) begin
      if (words[offset + i] != observed[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit alternative_prefix(int alt, int count);
    int offset;
    if (alts[alt][39:32] < count) return 1'b0;
    offset = alts[alt][31:8];
    for (int i = 0; i < count; i++) begin
      if (words[offset + i] != observed[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // least and most dropped-peak figure of the alternatives of a group, of all or of those matching its words
  function automatic void alternative_peaks(logic [95:0] group, bit matching, int low, int high,
                                            output int unsigned least, output int unsigned most);
    bit found;
    found = 1'b0;
    least = 0;
    most = MAX_PEAKS_DROPPED;
    if (group[17]) return;
    for (int a = group[71:56]; a < group[71:56] + group[79:72]; a++) begin
      if (matching && !(alts[a][7:0] >= low && alts[a][7:0] <= high && alternative_matches(a, observed_count))) begin
        continue;
      end
      if (!found || alts[a][71:64] < least) least = alts[a][71:64];
      if (!found || alts[a][71:64] > most) most = alts[a][71:64];
      found = 1'b1;
    end
    if (!found) begin
      least = 0;
      most = MAX_PEAKS_DROPPED;
    end
  endfunction

  // Expected PEAKS_DROPPED for a read accepted on an edge, from the counts that landed after its base edge.
  function automatic void peaks_expected(int unsigned read_edge, output int unsigned low, output int unsigned high);
    int unsigned base;
    base = 0;
    for (int k = 0; k < peaks_base_from.size(); k++) begin
      if (peaks_base_from[k] <= read_edge && peaks_base_edge[k] > base) base = peaks_base_edge[k];
    end
    low = 0;
    high = 0;
    if (read_edge > base && read_edge < MAX_STIM + 16384) begin
      low = peaks_low_at_edge[read_edge] - peaks_low_at_edge[base];
      high = peaks_high_at_edge[read_edge] - peaks_high_at_edge[base];
    end
  endfunction

  function automatic string show_alternative(int alt);
    string text;
    int offset;
    offset = alts[alt][31:8];
    text = $sformatf("config %0d:", alts[alt][7:0]);
    for (int i = 0; i < alts[alt][39:32]; i++) text = {text, $sformatf(" %07x", words[offset + i])};
    return text;
  endfunction

  function automatic string show_observed();
    string text;
    text = "observed:";
    for (int i = 0; i < observed_count; i++) text = {text, $sformatf(" %07x", observed[i])};
    return text;
  endfunction

  // The figures of the configurations that match the group's words replace those added at its first word.
  function automatic void narrow_peaks(logic [95:0] group, int low, int high);
    int unsigned least;
    int unsigned most;
    alternative_peaks(group, 1'b1, low, high, least, most);
    for (int unsigned e = first_out_edge; e < edge_count && e < MAX_STIM + 16384; e++) begin
      peaks_low_at_edge[e] += least - peaks_group_low;
      peaks_high_at_edge[e] -= peaks_group_high - most;
    end
    peaks_low_running += least - peaks_group_low;
    peaks_high_running -= peaks_group_high - most;
    peaks_total += least;
    if (least > 0) peaks_events++;
    peaks_group_low = least;
    peaks_group_high = most;
  endfunction

  function automatic void finish_group();
    logic [95:0] group;
    int first;
    int count;
    int low;
    int high;
    int chosen;
    int unsigned close;
    if (group_pointer >= group_count) begin
      fail({"candidate group beyond the expected ones, ", show_observed()});
      return;
    end
    group = groups[group_pointer];
    close = group[55:24];
    first = group[71:56];
    count = group[79:72];
    if (group[15:8] != epoch) begin
      fail($sformatf("group of event %0d belongs to reset epoch %0d, bench is in %0d, %s", group[7:0], group[15:8],
                     epoch, show_observed()));
    end else if (observed[0][23:16] != group[7:0]) begin
      fail($sformatf("event number %0d where %0d was expected (closed at edge %0d), %s", observed[0][23:16],
                     group[7:0], close, show_observed()));
    end else if (group[17]) begin
      saturated_known = 1'b0;
    end else begin
      // configuration bounds from the commit times seen by the bench
      low = 0;
      high = 0;
      for (int k = 1; k <= commit_count; k++) begin
        if (commit_cleared[k] && commit_clear_edge[k] <= close) low = k;
        if (commit_write_edge[k] < first_out_edge) high = k;
      end
      if (config_previous > low) low = config_previous;
      chosen = -1;
      for (int a = first; a < first + count; a++) begin
        if (chosen < 0 && alts[a][7:0] >= low && alts[a][7:0] <= high && alternative_matches(a, observed_count)) begin
          chosen = a;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("event %0d (closed at edge %0d) matches no configuration in %0d..%0d, %s", group[7:0], close,
                       low, high, show_observed()));
        for (int a = first; a < first + count && a < first + 4; a++) $display("  expected %s", show_alternative(a));
      end else begin
        config_previous = alts[chosen][7:0];
        saturated_sum += alts[chosen][63:40];
        narrow_peaks(group, low, high);
      end
    end
    if (edge_count - close > latency_max) latency_max = edge_count - close;
    // Bits [23:18] of a group give the accepted events ahead of it in the buffer, a frame each.
    if (edge_count - close > LATENCY_LIMIT + 64 * int'(group[23:18])) begin
      fail($sformatf("event %0d took %0d cycles from its close to its last word", group[7:0], edge_count - close));
    end
    if ($test$plusargs("verbose")) $display("event %0d done at edge %0d, %0d words", group[7:0], edge_count, observed_count);
    if (completions == 0) first_completion = edge_count;
    last_completion = edge_count;
    completions++;
    group_pointer++;
  endfunction

  // An epoch ends when a core reset takes effect: a cut group must be optional and a prefix of
  // its expected words, and every group of the epoch not yet seen must be optional.
  function automatic void finish_epoch();
    logic [95:0] group;
    bit prefix;
    if ($test$plusargs("verbose")) begin
      $display("reset sampled at edge %0d ends epoch %0d, last word at edge %0d, %0d words of a group open",
               reset_low_edge, epoch, last_word_edge, observed_count);
    end
    if (observed_count > 0) begin
      group = groups[group_pointer];
      prefix = 1'b0;
      for (int a = group[71:56]; a < group[71:56] + group[79:72]; a++) begin
        if (alternative_prefix(a, observed_count)) prefix = 1'b1;
      end
      if (!group[16] || !(prefix || group[17])) fail({"candidate group cut by a core reset, ", show_observed()});
      groups_cut++;
      observed_count = 0;
    end
    while (group_pointer < group_count && groups[group_pointer][15:8] == epoch) begin
      if (!groups[group_pointer][16]) begin
        fail($sformatf("event %0d of reset epoch %0d never came out", groups[group_pointer][7:0], epoch));
      end
      group_pointer++;
    end
    epoch++;
    config_previous = 0;
  endfunction

  always @(posedge clk) begin
    // rst_n as sampled at this edge
    if (!rst_n) begin
      if (core_released || edge_count == 0) begin
        reset_low_edge = edge_count;
        reset_pending_effect = core_released;
        candidate_count = 0;
        words_total = 0;
        clear_edge = 0;
        clear_slack_before = 0;
        saturated_sum = 0;
        saturated_known = 1'b1;
        commit_count = 0;
        saturated_running = 0;
        exact_cleared = 1'b0;
        peaks_base_from.push_back(edge_count + 2);
        peaks_base_edge.push_back(edge_count + 2);
      end
      core_released = 1'b0;
      core_in_reset = 1'b1;
    end else if (!core_released) begin
      core_released = 1'b1;
      ever_released = 1'b1;
      core_release_edge = edge_count;
    end
    if (core_released && edge_count >= core_release_edge + RESET_EFFECT) core_in_reset = 1'b0;

    if (edge_count < MAX_STIM + 16384) words_at_edge[edge_count] = words_total;

    if (reset_pending_effect && edge_count >= reset_low_edge + RESET_EFFECT) begin
      finish_epoch();
      reset_pending_effect = 1'b0;
    end

    // candidate words
    if (cand_valid || cand_last) begin
      if (core_in_reset && edge_count >= reset_low_edge + RESET_EFFECT) begin
        fail($sformatf("candidate word %07x while the core is in reset", {cand_valid, cand_last, cand_data}));
      end else if (!ever_released) begin
        // outputs before the first reset has acted are not judged
      end else begin
        if (observed_count == 0) first_out_edge = edge_count;
        if (observed_count == 0 && group_pointer < group_count) begin
          saturated_running += alts[groups[group_pointer][71:56]][63:40];
          alternative_peaks(groups[group_pointer], 1'b0, 0, 0, peaks_group_low, peaks_group_high);
          peaks_low_running += peaks_group_low;
          peaks_high_running += peaks_group_high;
          planned_first = groups[group_pointer][55:24] + groups[group_pointer][95:80];
          if (groups[group_pointer][95:80] != 0 && edge_count != planned_first) begin
            fail($sformatf("first word of event %0d on edge %0d, planned for edge %0d: %s", groups[group_pointer][7:0],
                           edge_count, planned_first, "the requests placed around it miss their edges"));
          end
          if ($test$plusargs("verbose")) begin
            $display("event %0d first word at edge %0d, dropped peaks %0d to %0d", groups[group_pointer][7:0],
                     edge_count, peaks_group_low, peaks_group_high);
          end
        end
        if (observed_count < 8) observed[observed_count] = {cand_valid, cand_last, cand_data};
        observed_count++;
        if (cand_valid) candidate_count++;
        if (cand_valid) words_total++;
        last_word_edge = edge_count;
        if (observed_count > 4 || (!cand_valid && !cand_last) || (!cand_valid && observed_count > 1)) begin
          fail({"malformed candidate group, ", show_observed()});
          observed_count = 0;
        end else if (cand_last) begin
          finish_group();
          observed_count = 0;
        end
      end
    end
    if (edge_count < MAX_STIM + 16384) saturated_at_edge[edge_count] = saturated_running;
    if (edge_count < MAX_STIM + 16384) begin
      peaks_low_at_edge[edge_count] = peaks_low_running;
      peaks_high_at_edge[edge_count] = peaks_high_running;
    end
  end

  // register interface reset tracking, in s_axi_aclk edges
  int axi_edges_since_release = 0;
  int unsigned axi_release_edge = 0;
  bit axi_reset_seen = 1'b0;
  bit axi_pin_before = 1'b1;

  function automatic bit handshake_high();
    return s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid;
  endfunction

  function automatic string show_handshake();
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid);
  endfunction

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      axi_edges_since_release = 0;
      axi_reset_seen = 1'b1;
    end else begin
      if (axi_edges_since_release == 0) axi_release_edge = edge_count;
      axi_edges_since_release++;
    end
    if (axi_edges_since_release < 3 && edge_count > 0) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
        fail("AXI handshake while the register interface is in reset");
      end
    end

    // handshake outputs low from the pin's fall to the second edge after its release
    if (handshake_high()) begin
      if (!s_axi_aresetn) begin
        fail({"handshake output high on an edge that samples s_axi_aresetn low, ", show_handshake()});
      end else if (!axi_pin_before) begin
        // The rise of s_axi_aresetn is a timing exception on these five outputs, which holds only while they
        // are already low when the pin rises.
        fail({"handshake output high on the first edge that samples s_axi_aresetn high, ", show_handshake()});
      end else if (axi_edges_since_release == 2) begin
        fail({"handshake output high on the second edge after the s_axi_aresetn release, ", show_handshake()});
      end
    end
    axi_pin_before = s_axi_aresetn;
  end

  // The pin gates the five outputs without a clock edge, so they are checked a quarter cycle after it moves.
  always @(s_axi_aresetn) begin
    #(period_ns / 4.0);
    if (edge_count > 0 && handshake_high()) begin
      fail({"handshake output high after s_axi_aresetn ", s_axi_aresetn ? "rose, " : "fell, ", show_handshake()});
    end
  end

  // AXI master
  typedef struct {
    bit aborted;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int unsigned effect_edge;
    int unsigned read_edge;
    int unsigned data_edge;
    int unsigned first_handshake;
    int unsigned start_edge;
    bit stalled;
    int unsigned words_at_address;
    int unsigned saturated_at_address;
  } transfer_t;

  // The master samples the slave at rising s_axi_aclk edges and drives at the next falling clk edge.
  task automatic transfer(input bit do_write, input bit do_read, input logic [7:0] addr, input logic [7:0] read_addr,
                          input logic [31:0] data, input logic [3:0] strb, input int write_delay, input int read_delay,
                          input int ready_hold, output transfer_t result);
    int n;
    int aw_at;
    int w_at;
    int ar_at;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int wait_b;
    int wait_r;
    int unsigned now;
    aw_at = (write_delay < 0) ? -write_delay : 0;
    w_at = (write_delay > 0) ? write_delay : 0;
    ar_at = read_delay;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    wait_b = 0;
    wait_r = 0;
    n = 0;
    result.aborted = 1'b0;
    result.first_handshake = 0;
    result.stalled = 1'b0;
    forever begin
      if (!aw_done && n == aw_at) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_awprot = 3'($urandom);
      end
      if (!w_done && n == w_at) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
      end
      if (!ar_done && n == ar_at) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_addr;
        s_axi_arprot = 3'($urandom);
      end
      s_axi_bready = aw_done && w_done && !b_done && (wait_b >= ready_hold);
      s_axi_rready = ar_done && !r_done && (wait_r >= ready_hold);

      @(posedge s_axi_aclk);
      now = edge_count;
      if (n == 0) result.start_edge = now;
      n++;
      if ((s_axi_awvalid && !s_axi_awready) || (s_axi_wvalid && !s_axi_wready) || (s_axi_arvalid && !s_axi_arready)) begin
        result.stalled = 1'b1;
      end
      if (!s_axi_aresetn) begin
        @(negedge clk);
        result.aborted = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_bvalid && !(aw_done && w_done)) fail("bvalid before the write was accepted");
      if (s_axi_rvalid && !ar_done) fail("rvalid before the read was accepted");
      if (!b_done && aw_done && w_done) begin
        if (s_axi_bvalid && s_axi_bready) begin
          b_done = 1'b1;
          result.bresp = s_axi_bresp;
        end else begin
          wait_b++;
        end
      end
      if (!r_done && ar_done) begin
        if (s_axi_rvalid && s_axi_rready) begin
          r_done = 1'b1;
          result.rdata = s_axi_rdata;
          result.rresp = s_axi_rresp;
          result.data_edge = now;
        end else begin
          wait_r++;
        end
      end
      if (!aw_done && s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        if (result.first_handshake == 0) result.first_handshake = now;
        if (w_done) result.effect_edge = now;
      end
      if (!w_done && s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
        if (result.first_handshake == 0) result.first_handshake = now;
        result.effect_edge = now;
      end
      if (!ar_done && s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        if (result.first_handshake == 0) result.first_handshake = now;
        result.read_edge = now;
        result.words_at_address = candidate_count;
        result.saturated_at_address = saturated_sum;
      end

      @(negedge clk);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (aw_done && w_done && b_done && ar_done && r_done) return;
      if (n > 400) begin
        fail($sformatf("AXI transfer at %02x does not finish", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  // Two writes to one address. Each channel offers its second beat a set number of cycles after its
  // first handshake, so the second write can wait on the slave while the first still completes.
  task automatic write_twice(input logic [7:0] addr, input logic [31:0] data [2], input logic [3:0] strb [2],
                             input int delay [4], output logic [1:0] resp [2], output int unsigned effect [2],
                             output bit aborted);
    int aw_count;
    int w_count;
    int b_count;
    int responses;
    int aw_wait;
    int w_wait;
    int n;
    int unsigned aw_edge [2];
    int unsigned w_edge [2];
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    aw_wait = 0;
    w_wait = 0;
    n = 0;
    aborted = 1'b0;
    forever begin
      if (aw_count < 2 && aw_wait >= delay[2 * aw_count]) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_awprot = 3'($urandom);
      end
      if (w_count < 2 && w_wait >= delay[2 * w_count + 1]) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data[w_count];
        s_axi_wstrb = strb[w_count];
      end
      s_axi_bready = 1'b1;

      @(posedge s_axi_aclk);
      n++;
      if (!s_axi_aresetn) aborted = 1'b1;
      responses = b_count;
      if (s_axi_bvalid) begin
        if (b_count >= aw_count || b_count >= w_count) fail("bvalid before the write was accepted");
        if (b_count < 2) resp[b_count] = s_axi_bresp;
        b_count++;
      end
      if (s_axi_awvalid && s_axi_awready && aw_count == 1 && responses == 0) begin
        fail($sformatf("second write address to %02x taken before the first response", addr));
      end
      if (s_axi_wvalid && s_axi_wready && w_count == 1 && responses == 0) begin
        fail($sformatf("second write data to %02x taken before the first response", addr));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_edge[aw_count] = edge_count;
        aw_count++;
        aw_wait = 0;
      end else begin
        aw_wait++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_edge[w_count] = edge_count;
        w_count++;
        w_wait = 0;
      end else begin
        w_wait++;
      end

      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      if (b_count >= 2 || aborted) break;
      if (n > 400) begin
        fail($sformatf("two writes at %02x do not finish", addr));
        aborted = 1'b1;
        break;
      end
    end
    for (int k = 0; k < 2 && k < aw_count && k < w_count; k++) begin
      effect[k] = (aw_edge[k] > w_edge[k]) ? aw_edge[k] : w_edge[k];
    end
  endtask

  // A write and a read of one register wait at their responses, with bready and rready low, when s_axi_aresetn
  // falls. Requests can be offered while the pin is low, and a second write and read of the register are
  // offered from the edge after the release. The withdrawn responses must not come back, and the second pair
  // must be taken on the third edge that samples the pin high.
  task automatic across_reset(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [31:0] expected, input logic [31:0] next_data, input logic [1:0] resp,
                              input logic [31:0] offer_data, input logic [7:0] offer_addr,
                              input logic [7:0] offer_read_addr, input bit offer);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit waiting;
    int unsigned aw_edge;
    int unsigned w_edge;
    int unsigned ar_edge;
    int unsigned release_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int n;

    // write and read, responses held
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'($urandom);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    n = 0;
    while (!(aw_done && w_done && ar_done)) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn || n > 16) begin
        fail($sformatf("write and read of %02x not accepted before s_axi_aresetn fell", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      n++;
      @(negedge clk);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
    end

    // Wait on the pin too, so the offered requests are up from the pin's fall and already sampled on edge a.
    waiting = 1'b0;
    n = 0;
    forever begin
      @(posedge s_axi_aclk or negedge s_axi_aresetn);
      if (!s_axi_aresetn) break;
      waiting = s_axi_bvalid && s_axi_rvalid;
      if (++n > 64) begin
        fail($sformatf("no s_axi_aresetn assertion while the responses of %02x wait", addr));
        return;
      end
    end
    if (!waiting) begin
      fail($sformatf("responses of %02x not both waiting when s_axi_aresetn fell, bvalid %b rvalid %b", addr,
                     s_axi_bvalid, s_axi_rvalid));
    end

    // requests offered while the pin is low
    if (offer) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = offer_addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = offer_data;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = offer_read_addr;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
    forever begin
      @(posedge s_axi_aclk or posedge s_axi_aresetn);
      if (s_axi_aresetn) break;
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) begin
        fail($sformatf("write to %02x taken while s_axi_aresetn is low", offer_addr));
      end
      if (s_axi_arvalid && s_axi_arready) begin
        fail($sformatf("read of %02x taken while s_axi_aresetn is low", offer_read_addr));
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // second write and read, offered from edge b + 1
    @(posedge s_axi_aclk);
    release_edge = edge_count;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = next_data;
    s_axi_wstrb = strb;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    n = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        fail($sformatf("s_axi_aresetn low again before the write and read of %02x after the release", addr));
        break;
      end
      if (s_axi_bvalid && !(aw_done && w_done)) begin
        fail($sformatf("bvalid before the write of %02x after the release was accepted", addr));
      end
      if (s_axi_rvalid && !ar_done) fail($sformatf("rvalid before the read of %02x after the release was accepted", addr));
      if (aw_done && w_done && !b_done && s_axi_bvalid) begin
        b_done = 1'b1;
        bresp = s_axi_bresp;
      end
      if (ar_done && !r_done && s_axi_rvalid) begin
        r_done = 1'b1;
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
      end
      if (!aw_done && s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = edge_count;
      end
      if (!w_done && s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
        w_edge = edge_count;
      end
      if (!ar_done && s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        ar_edge = edge_count;
      end
      n++;
      @(negedge clk);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      if (b_done && r_done) break;
      if (n > 32) begin
        fail($sformatf("write and read of %02x after the release do not finish", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!(b_done && r_done)) return;

    if (aw_edge != release_edge + AXI_FIRST_HANDSHAKE || w_edge != release_edge + AXI_FIRST_HANDSHAKE
        || ar_edge != release_edge + AXI_FIRST_HANDSHAKE) begin
      fail($sformatf("write and read of %02x after the release taken on edges %0d (AW), %0d (W), %0d (AR), expected %0d",
                     addr, aw_edge, w_edge, ar_edge, release_edge + AXI_FIRST_HANDSHAKE));
    end
    if (bresp != resp) fail($sformatf("write %02x after the release: bresp %0d, expected %0d", addr, bresp, resp));
    if (rresp != resp) fail($sformatf("read %02x after the release: rresp %0d, expected %0d", addr, rresp, resp));
    if (rdata != expected) fail($sformatf("read %02x after the release: %08x, expected %08x", addr, rdata, expected));
    if ($test$plusargs("verbose")) begin
      $display("responses of %02x withdrawn by s_axi_aresetn, release on edge %0d, next pair taken on edge %0d, %0s",
               addr, release_edge, ar_edge, offer ? "requests offered while low" : "none offered");
    end
  endtask

  // CTRL.CLEAR, bit 8 of a write to CTRL with byte lane 1 enabled, restarts PEAKS_DROPPED from the counts that
  // land from three edges after it, for reads accepted after the write's edge.
  function automatic void note_clear(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, int unsigned effect);
    if (addr[7:2] == 6'h01 && strb[1] && data[8]) begin
      peaks_base_from.push_back(effect + 1);
      peaks_base_edge.push_back(effect + 3);
    end
  endfunction

  // op executor
  initial begin : executor
    logic [191:0] op;
    int unsigned start;
    int code;
    logic [7:0] addr;
    logic [3:0] strb;
    int flags;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int param;
    int param2;
    transfer_t result;
    logic [31:0] expected_low;
    logic [31:0] expected_high;
    bit quiet;
    int unsigned slack;
    bit do_write;
    bit do_read;
    logic [7:0] read_addr;
    int read_delay;
    logic [1:0] read_resp;
    bit cleared_before;
    int unsigned clear_edge_before;
    string waited;
    int unsigned began;
    bit ended;
    ended = 1'b0;
    wait (stim_length > 0);
    for (int i = 0; i < op_count; i++) begin
      op = ops[i];
      start = op[31:0];
      code = op[39:32];
      addr = op[47:40];
      strb = op[51:48];
      flags = op[63:52];
      data = op[95:64];
      low = op[127:96];
      high = op[159:128];
      param = int'($signed(op[175:160]));
      param2 = op[191:176];

      // Start at the s_axi_aclk edge before the op's start cycle, so its valids are sampled from there on.
      @(posedge s_axi_aclk);
      while (edge_count + 2 < start) @(posedge s_axi_aclk);
      while (!s_axi_aresetn && !(flags & F_FIRST_AFTER_RESET) && code != OP_BARRIER && code != OP_END) begin
        @(posedge s_axi_aclk);
      end
      began = edge_count + 2;
      @(negedge clk);
      if ((flags & F_TIMED) && began > start + 4) begin
        fail($sformatf("op %0d starts at edge %0d, planned for %0d", i, began, start));
      end

      case (code)
        OP_NOP: ;
        OP_WRITE, OP_READ, OP_READ_WRITE, OP_WRITE_READ: begin
          do_write = code != OP_READ;
          do_read = code != OP_WRITE;
          read_addr = (code == OP_WRITE_READ) ? high[7:0] : addr;
          read_delay = (code == OP_WRITE_READ) ? int'(high[15:12]) : 0;
          read_resp = (code == OP_WRITE_READ) ? high[9:8] : flags[1:0];
          cleared_before = exact_cleared;
          clear_edge_before = exact_clear_edge;
          transfer(do_write, do_read, addr, read_addr, data, strb, param, read_delay, param2 & 255, result);
          if (!result.aborted && do_write) note_clear(addr, data, strb, result.effect_edge);
          if (result.aborted) begin
            if (!(flags & F_MAY_ABORT)) fail($sformatf("op %0d at %02x cut by the register interface reset", i, addr));
          end else begin
            if ((flags & F_FIRST_AFTER_RESET) && result.first_handshake != axi_release_edge + AXI_FIRST_HANDSHAKE) begin
              fail($sformatf("first handshake after the release at edge %0d, expected %0d", result.first_handshake,
                             axi_release_edge + AXI_FIRST_HANDSHAKE));
            end
            if ((param2 & P_EXACT) && (result.start_edge != start || result.stalled)) begin
              waited = result.stalled ? ", then waited for the slave" : "";
              fail($sformatf("op %0d at %02x sampled first at edge %0d%s, planned for edge %0d without a wait", i,
                             addr, result.start_edge, waited, start));
            end
            if (flags & F_CHECK_RESP) begin
              if (do_write && result.bresp != flags[1:0]) begin
                fail($sformatf("write %02x: bresp %0d, expected %0d", addr, result.bresp, flags[1:0]));
              end
              if (do_read && result.rresp != read_resp) begin
                fail($sformatf("read %02x: rresp %0d, expected %0d", read_addr, result.rresp, read_resp));
              end
            end
            if (do_write && (flags & F_COMMIT)) begin
              commit_count++;
              commit_write_edge[commit_count] = result.effect_edge;
              commit_cleared[commit_count] = 1'b0;
            end
            // The counter may count a word a few cycles before or after it leaves, so words near the
            // clear are allowed either way, and lost votes of events in flight are no longer known.
            if (do_write && (flags & F_CLEAR_SUMS)) begin
              clear_edge = result.effect_edge;
              clear_slack_before = words_total - words_at_edge[clear_edge - 8];
              candidate_count = words_total - words_at_edge[clear_edge - 1];
              saturated_sum = 0;
              saturated_known = 1'b1;
              for (int g = group_pointer; g < group_count; g++) begin
                if (groups[g][55:24] < edge_count) saturated_known = 1'b0;
              end
              exact_cleared = 1'b1;
              exact_clear_edge = result.effect_edge;
            end
            if (do_read && (flags & F_CHECK_DATA)) begin
              expected_low = low;
              expected_high = high;
              quiet = (last_word_edge + 16 < result.read_edge) && (result.words_at_address == candidate_count);
              if (flags & F_SOURCE_CANDIDATES) begin
                // The window is clipped at zero, since an unsigned low bound would wrap.
                expected_low = quiet ? candidate_count : (result.words_at_address > 4 ? result.words_at_address - 4 : 0);
                expected_high = quiet ? candidate_count : candidate_count + 4;
                if (clear_edge > 0) begin
                  slack = words_at_edge[clear_edge + 8] - words_at_edge[clear_edge - 1];
                  expected_low = (expected_low > slack) ? expected_low - slack : 0;
                  expected_high = expected_high + clear_slack_before;
                end
              end
              if (flags & F_SOURCE_SATURATED) begin
                expected_low = result.saturated_at_address;
                expected_high = (quiet && saturated_known && group_pointer == group_count) ? saturated_sum : 32'hFFFF_FFFF;
                if (!saturated_known) expected_low = 0;
              end
              // A word taken at the pins on edge k counts on edge k + 1, and an event's lost votes count on
              // the edge before its first word is taken. A clear on edge E discards counts up to edge E + 2.
              if ((flags & F_SOURCE_CANDIDATES) && (param2 & P_EXACT_SOURCE)) begin
                expected_low = words_at_edge[result.read_edge - 1];
                if (cleared_before) expected_low -= words_at_edge[clear_edge_before + 2];
                expected_high = expected_low;
              end
              if ((flags & F_SOURCE_SATURATED) && (param2 & P_EXACT_SOURCE)) begin
                expected_low = saturated_at_edge[result.read_edge];
                if (cleared_before) expected_low -= saturated_at_edge[clear_edge_before + 3];
                expected_high = expected_low;
              end
              if (code == OP_READ_WRITE) begin
                expected_low = (result.read_edge <= result.effect_edge) ? low : high;
                expected_high = expected_low;
              end
              if (code == OP_WRITE_READ) begin
                expected_low = low;
                expected_high = low;
              end
              if (param2 & P_SOURCE_PEAKS) begin
                peaks_expected(result.read_edge, expected_low, expected_high);
                if ((param2 & P_EXACT_SOURCE) && expected_low != expected_high) begin
                  fail($sformatf("read %02x on edge %0d: the dropped peaks are known only as %0d to %0d, not exactly",
                                 read_addr, result.read_edge, expected_low, expected_high));
                end
              end
              if (result.rdata < expected_low || result.rdata > expected_high) begin
                if (expected_low == expected_high) begin
                  fail($sformatf("read %02x: %08x, expected %08x", read_addr, result.rdata, expected_low));
                end else begin
                  fail($sformatf("read %02x: %08x, expected %08x to %08x", read_addr, result.rdata, expected_low,
                                 expected_high));
                end
              end
            end
          end
        end
        OP_WRITE_TWICE: begin
          logic [31:0] pair_data [2];
          logic [3:0] pair_strb [2];
          int pair_delay [4];
          logic [1:0] pair_resp [2];
          int unsigned pair_effect [2];
          bit pair_aborted;
          pair_data[0] = data;
          pair_data[1] = low;
          pair_strb[0] = strb;
          pair_strb[1] = high[3:0];
          for (int k = 0; k < 4; k++) pair_delay[k] = (param2 >> (4 * k)) & 15;
          write_twice(addr, pair_data, pair_strb, pair_delay, pair_resp, pair_effect, pair_aborted);
          if (!pair_aborted) begin
            for (int k = 0; k < 2; k++) note_clear(addr, pair_data[k], pair_strb[k], pair_effect[k]);
          end
          if (pair_aborted) begin
            if (!(flags & F_MAY_ABORT)) fail($sformatf("op %0d at %02x cut by the register interface reset", i, addr));
          end else begin
            if (pair_effect[1] <= pair_effect[0]) begin
              fail($sformatf("second write to %02x took effect at edge %0d, the first at %0d", addr, pair_effect[1],
                             pair_effect[0]));
            end
            for (int k = 0; k < 2; k++) begin
              if ((flags & F_CHECK_RESP) && pair_resp[k] != flags[1:0]) begin
                fail($sformatf("write %0d of two to %02x: bresp %0d, expected %0d", k + 1, addr, pair_resp[k],
                               flags[1:0]));
              end
            end
          end
        end
        OP_ACROSS_RESET: begin
          across_reset(addr, data, strb, low, high, flags[1:0], param & 32'hFFFF, param2[7:0], param2[15:8],
                       param2 != 0);
        end
        OP_POLL: begin
          int unsigned deadline;
          deadline = edge_count + param;
          forever begin
            transfer(1'b0, 1'b1, addr, addr, 0, 0, 0, 0, 0, result);
            if (!result.aborted && (result.rdata & param2) == low) break;
            if (edge_count > deadline) begin
              fail($sformatf("poll of %02x still reads %08x", addr, result.rdata));
              break;
            end
          end
          if ((flags & F_COMMIT_CLEARED) && commit_count > 0) begin
            commit_clear_edge[commit_count] = result.data_edge;
            commit_cleared[commit_count] = 1'b1;
          end
        end
        OP_BARRIER: begin
          while (group_pointer < param2) @(posedge s_axi_aclk);
          repeat ((param + 1) / 2) @(posedge s_axi_aclk);
        end
        OP_END: begin
          while (edge_count < stim_length + 200 || (group_pointer < group_count && edge_count < stim_length + LATENCY_LIMIT + 200)) begin
            @(posedge s_axi_aclk);
          end
          ended = 1'b1;
        end
        default: fail($sformatf("unknown op code %0d", code));
      endcase
      if (ended) break;
    end

    // summary
    if (!ended) fail("op list ends without an end op");
    if (group_pointer != group_count) fail($sformatf("%0d of %0d candidate groups seen", group_pointer, group_count));
    if (observed_count != 0) fail({"unfinished candidate group, ", show_observed()});
    $display("groups %0d, candidate words %0d, longest close-to-last-word latency %0d cycles, groups cut by a reset %0d",
             completions, candidate_count, latency_max, groups_cut);
    $display("groups with dropped peaks %0d, dropped peaks %0d", peaks_events, peaks_total);
    if (sizes[5][0]) begin
      if (completions < 2) begin
        fail("no throughput figure without two events");
      end else begin
        $display("FIGURE cycles_per_event %0d", (last_completion - first_completion + completions - 2) / (completions - 1));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
