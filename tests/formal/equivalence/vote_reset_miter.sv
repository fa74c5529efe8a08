// Tile against its mutant whose selection keeps vote_valid through the bus reset
module vote_reset_miter (
`include "tile_inputs.svh"
);

`include "tile_ports.svh"
  logic original_vote_valid, mutant_vote_valid;
  logic original_candidate_valid, mutant_candidate_valid;

  product copies (
`include "tile_connections.svh"
    .original_select_vote_valid(original_vote_valid),
    .mutant_select_vote_valid(mutant_vote_valid),
    .original_select_candidate_valid(original_candidate_valid),
    .mutant_select_candidate_valid(mutant_candidate_valid)
  );

  // The core reset lasts at least 16 cycles and is applied at power-up (specification, Resets). The tile
  // reset is that reset delayed along the column bus, so bus_reset_in keeps its length.
  logic [4:0] reset_run = 5'd0;

  always @(posedge clk) begin
    reset_run <= bus_reset_in ? (reset_run == 5'd16 ? 5'd16 : reset_run + 5'd1) : 5'd0;
  end

  always @* begin
    if ($initstate) begin
      assume (initial_equal);
      assume (bus_reset_in);
    end
    if (reset_run != 5'd0 && reset_run < 5'd16) begin
      assume (bus_reset_in);
    end
  end

  // lemmas
  always @* begin
    assert (reset_run <= 5'd16);
    if (!$initstate) begin
      assert ((reset_run != 5'd0) == original_bus_reset_out);
    end
    if (original_vote_valid != mutant_vote_valid) begin
      assert (original_bus_reset_out && reset_run < 5'd16);
    end
    if (original_candidate_valid && original_bus_reset_out && !$initstate) begin
      assert (reset_run == 5'd1);
    end
  end

  always @* begin
    assert (registers_equal);
    assert (next_equal);
    assert (outputs_equal);
  end

endmodule
