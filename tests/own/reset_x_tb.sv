// Four-state reset check of vtx_top: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.941176;
  localparam int CORE_RESET_EDGES = 16;
  localparam int AXI_RESET_EDGES = 8;

  // Every register of a domain takes its reset on the third edge of that domain after the assertion (two
  // synchronizer flops, then the register). The minimum lengths also cover the tile reset on the column
  // bus, so the outputs are judged from there on, which includes every cycle after the release.
  localparam int CORE_JUDGED_FROM = 3;
  localparam int AXI_JUDGED_FROM = 3;

  localparam int IDLE_CYCLES = 600;
  localparam int EVENTS = 8;
  localparam int EVENT_SPACING = 96;
  localparam int DRAIN_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int MAX_REPORTS = 12;

  // ports
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n;
  logic s_axi_aresetn;
  logic link_inner_valid = 1'b0;
  logic [33:0] link_inner_data = '0;
  logic link_inner_end = 1'b0;
  logic link_outer_valid = 1'b0;
  logic [33:0] link_outer_data = '0;
  logic link_outer_end = 1'b0;
  logic link_stub_valid = 1'b0;
  logic [27:0] link_stub_data = '0;
  logic link_stub_end = 1'b0;
  logic cand_valid;
  logic [23:0] cand_data;
  logic cand_last;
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
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [vtx_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [vtx_pkg::SCAN_CHAINS-1:0] scan_out;

  vtx_top dut (.*);

  // clocks, s_axi_aclk rising with every other clk edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  int core_edges = 0;
  int core_low_edges = 0;
  int axi_low_edges = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (rst_n === 1'b0) core_low_edges <= core_low_edges + 1;
  end

  always @(posedge s_axi_aclk) begin
    if (s_axi_aresetn === 1'b0) axi_low_edges <= axi_low_edges + 1;
  end

  // resets at their minimum lengths
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fork
      begin
        wait (axi_low_edges == AXI_RESET_EDGES);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
      begin
        wait (core_low_edges == CORE_RESET_EDGES);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  end

  // phase, for the report
  string phase = "reset";

  // output judge, a quarter cycle before each clk edge
  int reports = 0;
  int unknown_samples = 0;
  int judged_samples = 0;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (reports < MAX_REPORTS) begin
      $display("X-CHECK: %s = %s unknown at %0.3f ns, clk edge %0d, phase %s", name, value, $realtime, core_edges,
               phase);
      reports++;
    end
  endtask

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (core_low_edges >= CORE_JUDGED_FROM) begin
      judged_samples++;
      if (^cand_valid === 1'bx) unknown("cand_valid", $sformatf("%b", cand_valid));
      if (^cand_last === 1'bx) unknown("cand_last", $sformatf("%b", cand_last));
      for (int k = 0; k < vtx_pkg::SCAN_CHAINS; k++) begin
        if (^scan_out[k] === 1'bx) unknown($sformatf("scan_out[%0d]", k), $sformatf("%b", scan_out[k]));
      end
    end
    if (axi_low_edges >= AXI_JUDGED_FROM) begin
      if (^s_axi_awready === 1'bx) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if (^s_axi_wready === 1'bx) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if (^s_axi_bvalid === 1'bx) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if (^s_axi_bresp === 1'bx) unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (^s_axi_arready === 1'bx) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if (^s_axi_rvalid === 1'bx) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (^s_axi_rresp === 1'bx) unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
  end

  // traffic counts
  int candidate_words = 0;
  int last_words = 0;
  int axi_responses = 0;

  always @(posedge clk) begin
    if (cand_valid === 1'b1) candidate_words++;
    if (cand_last === 1'b1) last_words++;
  end

  // Segments pass through one point of the event and the stubs sit on it, so the crossings vote for one bin
  // and the candidate words carry a peak.
  int vertex_x;
  int vertex_y;

  function automatic logic [33:0] segment(input real angle);
    int cosine;
    int sine;
    int distance;
    cosine = $rtoi(256.0 * $cos(angle));
    sine = $rtoi(256.0 * $sin(angle));
    distance = (cosine * vertex_x + sine * vertex_y) / 256;
    return {distance[11:0], cosine[9:0], sine[9:0], 2'd3};
  endfunction

  // link events, the station end marker with the last word and the stub marker alone
  task automatic send_segments(input int link, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (link == 0) begin
        link_inner_valid = 1'b1;
        link_inner_data = segment(0.05 + 1.3 * ($urandom % 1000) / 1000.0);
        link_inner_end = (i == count - 1);
      end else begin
        link_outer_valid = 1'b1;
        link_outer_data = segment(1.75 + 1.3 * ($urandom % 1000) / 1000.0);
        link_outer_end = (i == count - 1);
      end
    end
    @(negedge clk);
    if (link == 0) begin
      link_inner_valid = 1'b0;
      link_inner_end = 1'b0;
    end else begin
      link_outer_valid = 1'b0;
      link_outer_end = 1'b0;
    end
  endtask

  task automatic send_stubs(input int count);
    logic [11:0] x;
    logic [11:0] y;
    x = 12'(vertex_x);
    y = 12'(vertex_y);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      link_stub_valid = 1'b1;
      link_stub_data = {x, y, 4'hf};
    end
    @(negedge clk);
    link_stub_valid = 1'b0;
    link_stub_end = 1'b1;
    @(negedge clk);
    link_stub_end = 1'b0;
  endtask

  task automatic send_event(input int inner_count, input int outer_count, input int stub_count, input int stub_delay);
    fork
      send_segments(0, inner_count);
      send_segments(1, outer_count);
      begin
        repeat (stub_delay) @(negedge clk);
        send_stubs(stub_count);
      end
    join
  endtask

  // AXI master, sampling at rising s_axi_aclk edges and driving at the next falling clk edge
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    do @(posedge s_axi_aclk); while (s_axi_bvalid !== 1'b1);
    axi_responses++;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do @(posedge s_axi_aclk); while (s_axi_rvalid !== 1'b1);
    axi_responses++;
  endtask

  // stimulus
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "traffic";
    fork
      begin
        for (int e = 0; e < EVENTS; e++) begin
          vertex_x = 64 + $urandom % 640;
          vertex_y = -192 + $urandom % 384;
          send_event(1 + $urandom % 16, 1 + $urandom % 16, 1 + $urandom % 4, $urandom % 16);
          repeat (EVENT_SPACING) @(negedge clk);
        end
      end
      begin
        axi_read(8'h00);
        axi_write(8'h10, 32'h07FF_0800);
        axi_write(8'h18, 32'h0000_FFFF);
        axi_write(8'h24, 32'h0000_0001);
        axi_write(8'h04, 32'h0000_0001);
        repeat (100) @(posedge s_axi_aclk);
        axi_read(8'h08);
        axi_read(8'h40);
        axi_read(8'h44);
        axi_write(8'h00, 32'h0);
        axi_read(8'hFC);
        axi_read(8'h54);
      end
    join

    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("X-CHECK: %0d samples judged, %0d unknown outputs, %0d candidate words, %0d last words, %0d AXI responses",
             judged_samples, unknown_samples, candidate_words, last_words, axi_responses);
    if (unknown_samples == 0 && candidate_words > 0 && last_words > 0 && axi_responses == 11) begin
      $display("X-CHECK PASS");
    end else begin
      if (candidate_words == 0) $display("X-CHECK: no candidate word came out, so the traffic did not reach the output");
      $display("X-CHECK FAIL");
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (core_edges > WATCHDOG_CYCLES) begin
      $display("X-CHECK: watchdog at clk edge %0d in phase %s", core_edges, phase);
      $display("X-CHECK FAIL");
      $finish;
    end
  end

endmodule
