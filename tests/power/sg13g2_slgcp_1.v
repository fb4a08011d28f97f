// Clock gate cell model for Verilator

// The kit's model clocks its latch through the delayed nets of its timing checks,
// which Verilator leaves undriven, so the Liberty function is written out here.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  // Open the latch while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
