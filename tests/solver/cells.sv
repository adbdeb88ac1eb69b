// Behavioural clock-gate cell for the solver bench, which runs without the kit cell library.
module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);
  logic en;
  always_latch if (!CLK) en = GATE | SCE;
  assign GCLK = CLK & en;
endmodule
