// Tile against its mutant whose bus stage passes the frame marker through a reset
module bus_frame_reset_miter (
`include "tile_inputs.svh"
);

`include "tile_ports.svh"
  logic stage_reset;
  logic stage_frame;

  product copies (
`include "tile_connections.svh"
    .original_bus_reset(stage_reset),
    .original_bus_frame(stage_frame)
  );

  // The frame counter starts when the core reset ends (specification, Distribution), and the marker
  // and the tile reset travel on the same column bus registers, so a tile never sees the marker with
  // its reset. Each tile hands the same on to the next row, which the guarantee below checks.
  always @* begin
    if ($initstate) begin
      assume (initial_equal);
    end
    assume (!(bus_reset_in && bus_frame_in));
    if (!$initstate) begin
      assert (!(stage_reset && stage_frame));
    end
    assert (registers_equal);
    assert (next_equal);
    assert (outputs_equal);
  end

endmodule
