// ----------------------------------------------------------------------------
// pad_output.sv
// Output pad cell wrapper, 16 mA or 30 mA
// ----------------------------------------------------------------------------

module pad_output #(
  parameter int DRIVE_MA = 16
) (
  output wire  pad,
  input  logic core
);

  if (DRIVE_MA == 30) begin : g_30ma
    sg13g2_IOPadOut30mA u_cell (
      .pad (pad),
      .c2p (core)
    );
  end else begin : g_16ma
    sg13g2_IOPadOut16mA u_cell (
      .pad (pad),
      .c2p (core)
    );
  end

endmodule
