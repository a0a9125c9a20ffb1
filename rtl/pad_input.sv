// ----------------------------------------------------------------------------
// pad_input.sv
// Input pad cell wrapper
// ----------------------------------------------------------------------------

module pad_input (
  input  wire  pad,
  output logic core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
