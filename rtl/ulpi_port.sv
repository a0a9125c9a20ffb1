// ----------------------------------------------------------------------------
// ulpi_port.sv
// ULPI link with elasticity FIFOs into the core clock
// ----------------------------------------------------------------------------

module ulpi_port
  import hub_pkg::*;
#(
  parameter int FIFO_DEPTH = 16,
  parameter bit UPSTREAM   = 1'b0
) (
  // ULPI domain
  input  logic                  ulpi_clk,
  input  logic                  ulpi_rst_n,
  input  logic [7:0]            ulpi_data_in,
  output logic [7:0]            ulpi_data_out,
  output logic                  ulpi_data_oe,
  input  logic                  ulpi_dir,
  input  logic                  ulpi_nxt,
  output logic                  ulpi_stp,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,

  // Core domain
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Receive stream, consumed in the cycle it is valid
  output logic                  rx_valid,
  output logic [ENTRY_BITS-1:0] rx_entry,

  // Transmit stream
  input  logic                  tx_valid,
  input  logic [ENTRY_BITS-1:0] tx_entry,
  output logic                  tx_ready,

  // PHY register access
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  input  logic [7:0]            reg_wdata,
  output logic                  reg_ack,
  output logic [7:0]            reg_rdata,

  // Port control and status, downstream ports
  input  logic                  port_reset,
  output logic                  link_connected,
  output logic [1:0]            link_speed,
  output logic                  link_ready
);

endmodule
