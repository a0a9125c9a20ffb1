// ----------------------------------------------------------------------------
// clock_mux.sv
// Test clock select in front of a clock tree
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk)
  );

endmodule
