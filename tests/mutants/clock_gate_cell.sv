// Clock gate cell model

// Follow the kit's sg13g2_slgcp_1 model: the enable is latched while CLK is low and ANDed with CLK.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
