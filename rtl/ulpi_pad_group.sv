// ----------------------------------------------------------------------------
// ulpi_pad_group.sv
// Twelve pad cells of one ULPI port
// ----------------------------------------------------------------------------

module ulpi_pad_group (
  // Pads
  input  wire        pad_clk,
  inout  wire  [7:0] pad_data,
  input  wire        pad_dir,
  input  wire        pad_nxt,
  output wire        pad_stp,

  // Core side
  output logic       clk,
  output logic [7:0] data_in,
  input  logic [7:0] data_out,
  input  logic [7:0] data_oe,
  output logic       dir,
  output logic       nxt,
  input  logic       stp
);

  pad_input u_clk (
    .pad  (pad_clk),
    .core (clk)
  );

  pad_input u_dir (
    .pad  (pad_dir),
    .core (dir)
  );

  pad_input u_nxt (
    .pad  (pad_nxt),
    .core (nxt)
  );

  pad_output #(.DRIVE_MA(30)) u_stp (
    .pad  (pad_stp),
    .core (stp)
  );

  for (genvar i = 0; i < 8; i++) begin : g_data
    pad_bidir #(.DRIVE_MA(30)) u_data (
      .pad      (pad_data[i]),
      .core_out (data_out[i]),
      .core_oe  (data_oe[i]),
      .core_in  (data_in[i])
    );
  end

endmodule
