// Simulation model of the library's latch-based clock gating cell.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latched <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
