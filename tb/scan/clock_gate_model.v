// ----------------------------------------------------------------------------
// clock_gate_model.v
// Scan clock gate model missing from the Liberty import
// ----------------------------------------------------------------------------

// The cell is a statetable in Liberty, which Yosys leaves out of the models that
// it writes from read_liberty
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // Latch transparent while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
