// ----------------------------------------------------------------------------
// pad_bidir.sv
// Bidirectional pad cell wrapper, 16 mA or 30 mA
// ----------------------------------------------------------------------------

module pad_bidir #(
  parameter int DRIVE_MA = 30
) (
  inout  wire  pad,
  input  logic core_out,
  input  logic core_oe,
  output logic core_in
);

  if (DRIVE_MA == 30) begin : g_30ma
    sg13g2_IOPadInOut30mA u_cell (
      .pad    (pad),
      .c2p    (core_out),
      .c2p_en (core_oe),
      .p2c    (core_in)
    );
  end else begin : g_16ma
    sg13g2_IOPadInOut16mA u_cell (
      .pad    (pad),
      .c2p    (core_out),
      .c2p_en (core_oe),
      .p2c    (core_in)
    );
  end

endmodule
