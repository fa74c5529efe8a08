// Latch-based model of the ASAP7 clock-gating cell for formal runs
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  (* keep *) wire enable = ENA | SE;
  reg  enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = enable;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
