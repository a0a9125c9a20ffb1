// ----------------------------------------------------------------------------
// hub_controller.sv
// Logical hub of one host, endpoint 0 and status change
// ----------------------------------------------------------------------------

module hub_controller
  import hub_pkg::*;
#(
  parameter bit HOST = 1'b0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Upstream link
  input  logic                                   up_present,
  input  logic                                   rx_valid,
  input  logic [ENTRY_BITS-1:0]                  rx_entry,
  output logic                                   tx_valid,
  output logic [ENTRY_BITS-1:0]                  tx_entry,
  input  logic                                   tx_ready,

  // Physical state of the downstream ports
  input  logic [DOWN_PORTS-1:0]                  link_connected,
  input  logic [DOWN_PORTS-1:0][1:0]             link_speed,
  input  logic [DOWN_PORTS-1:0]                  link_ready,
  input  logic [DOWN_PORTS-1:0]                  overcurrent,

  // Ownership
  input  logic [DOWN_PORTS-1:0]                  owned,
  input  logic [DOWN_PORTS-1:0]                  attach,
  input  logic [DOWN_PORTS-1:0]                  detach,
  input  logic [DOWN_PORTS-1:0]                  emulate_reset,
  input  logic [DOWN_PORTS-1:0]                  transparent,
  input  logic [DOWN_PORTS-1:0]                  handover_pending,

  // Port control, this host's view
  output logic [DOWN_PORTS-1:0]                  port_reset,
  output logic [DOWN_PORTS-1:0]                  port_power,
  output logic [DOWN_PORTS-1:0]                  port_enabled,
  output logic [DOWN_PORTS-1:0]                  repeat_enable,
  output logic [DOWN_PORTS-1:0]                  sof_only,
  output logic [DOWN_PORTS-1:0]                  real_reset_done,
  output logic [DOWN_PORTS-1:0]                  emulated_reset_done,
  output logic [DOWN_PORTS-1:0]                  invalidate,

  // Device state
  output logic [6:0]                             hub_address,
  output logic                                   configured,

  // Microframe timer
  output logic                                   microframe_tick,
  output logic [13:0]                            microframe_count,

  // Vendor requests
  output logic                                   handover_request,
  output logic [1:0]                             handover_port,
  output logic [ULPI_PORTS-1:0]                  domain_reset,
  output logic                                   reg_req,
  output logic [2:0]                             reg_port,
  output logic                                   reg_write,
  output logic [5:0]                             reg_addr,
  output logic [7:0]                             reg_wdata,
  input  logic                                   reg_ack,
  input  logic [7:0]                             reg_rdata
);

endmodule
