// ----------------------------------------------------------------------------
// clock_reset.sv
// Test clock muxes, reset synchronizers and asynchronous inputs
// ----------------------------------------------------------------------------

module clock_reset
  import hub_pkg::*;
(
  input  logic                                   clk_pad,
  input  logic [ULPI_PORTS-1:0]                  ulpi_clk_pad,
  input  logic                                   rst_pad_n,
  input  logic                                   test_mode,
  input  logic [DOWN_PORTS-1:0]                  overcurrent_pad_n,

  // ULPI domain resets requested from the core
  input  logic [ULPI_PORTS-1:0]                  domain_reset,

  // Clocks
  output logic                                   core_clk,
  output logic [ULPI_PORTS-1:0]                  ulpi_clk,

  // Resets
  output logic                                   core_rst_n,
  output logic [ULPI_PORTS-1:0]                  ulpi_rst_n,
  output logic [ULPI_PORTS-1:0]                  port_core_rst_n,

  // Synchronized inputs
  output logic [DOWN_PORTS-1:0]                  overcurrent
);

endmodule
