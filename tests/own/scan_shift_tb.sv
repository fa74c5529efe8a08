// Scan shift through every chain of a netlist, in four states
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS = 0;
  parameter int LIMIT = 1200;
  parameter int SHIFTS = LIMIT + 400;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  // pattern and response, indexed by the shift edge that samples or follows them
  logic [CHAINS-1:0] driven [SHIFTS+1];
  logic [CHAINS-1:0] seen [SHIFTS+1];

  int failures = 0;
  int total = 0;

  task automatic fail(input string text);
    $display("SCAN: FAIL %s", text);
    failures++;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // shift at 100 MHz
    driven[0] = '0;
    scan_in = '0;
    #5;
    seen[0] = scan_out;
    for (int e = 1; e <= SHIFTS; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        driven[e][k] = $urandom % 2;
      end
      scan_in = driven[e];
      #5 clock = 1'b1;
      #4 seen[e] = scan_out;
      #1 clock = 1'b0;
    end

    // Every flop starts unknown, so scan_out[k] turns known on the shift edge that equals the chain length.
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int inverted;
      int mismatches;
      int unknowns;
      string polarity;
      length = -1;
      for (int e = 0; e <= SHIFTS && length < 0; e++) begin
        if (seen[e][k] !== 1'bx && seen[e][k] !== 1'bz) length = e;
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] stays unknown for %0d shifts, so the chain is cut or longer",
                       k, k, SHIFTS));
        continue;
      end
      if (length == 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] is known before the first shift, so no flop drives it", k, k));
        continue;
      end
      total += length;

      // the bit sampled on edge e - length + 1 leaves the last flop on edge e
      inverted = seen[length][k] ^ driven[1][k];
      mismatches = 0;
      unknowns = 0;
      for (int e = length; e <= SHIFTS; e++) begin
        if (seen[e][k] === 1'bx || seen[e][k] === 1'bz) unknowns++;
        else if ((seen[e][k] ^ inverted) !== driven[e - length + 1][k]) mismatches++;
      end
      polarity = inverted ? "inverted" : "not inverted";
      $display("SCAN: chain %0d has %0d flops, %s, %0d bits compared, %0d differ, %0d unknown", k, length,
               polarity, SHIFTS - length + 1, mismatches, unknowns);
      if (mismatches > 0 || unknowns > 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] does not repeat scan_in[%0d]", k, k, k));
      end
      if (length > LIMIT) begin
        fail($sformatf("chain %0d: %0d flops, more than %0d", k, length, LIMIT));
      end
    end

    // Distinct random patterns make the chains disjoint, so their lengths add up to the flops on chains.
    $display("SCAN: %0d flops on %0d chains, %0d flops in the netlist", total, CHAINS, FLOPS);
    if (total != FLOPS) begin
      fail($sformatf("the chains hold %0d flops and the netlist has %0d", total, FLOPS));
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
