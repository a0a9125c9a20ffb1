// ----------------------------------------------------------------------------
// scan_out_tie.sv
// Low driver of a scan out pin before stitching
// ----------------------------------------------------------------------------

module scan_out_tie (
  output logic scan_out
);

  // A kit cell keeps the net and the test mux at the pad through synthesis.
  // Chain stitching replaces this driver with the chain's last flop.
  (* keep *) sg13g2_tielo u_cell (
    .L_LO (scan_out)
  );

endmodule
