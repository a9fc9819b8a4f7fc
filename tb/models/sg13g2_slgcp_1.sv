// Clock gate cell model
`timescale 1ns/1ps

// Latch the enable while the clock is low, as the kit's cell does
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;

endmodule
