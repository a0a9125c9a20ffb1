// ----------------------------------------------------------------------------
// handover_control.sv
// Port ownership, handover sequencing and request arbitration
// ----------------------------------------------------------------------------

module handover_control
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Handover requests from the hub controllers
  input  logic [HOSTS-1:0]                       handover_request,
  input  logic [HOSTS-1:0][1:0]                  handover_port,
  input  logic [DOWN_PORTS-1:0]                  transparent,

  // Boundaries and open work
  input  logic [HOSTS-1:0]                       microframe_tick,
  input  logic [HOSTS-1:0][DOWN_PORTS-1:0]       splits_pending,
  input  logic [DOWN_PORTS-1:0]                  port_busy,

  // Ownership map and events
  output logic [DOWN_PORTS-1:0]                  owner,
  output logic [DOWN_PORTS-1:0]                  handover_pending,
  output logic [HOSTS-1:0][DOWN_PORTS-1:0]       refuse_splits,
  output logic [HOSTS-1:0][DOWN_PORTS-1:0]       drop_splits,
  output logic [HOSTS-1:0][DOWN_PORTS-1:0]       attach,
  output logic [HOSTS-1:0][DOWN_PORTS-1:0]       detach,

  // ULPI domain resets
  input  logic [HOSTS-1:0][ULPI_PORTS-1:0]       domain_reset_request,
  output logic [ULPI_PORTS-1:0]                  domain_reset,

  // PHY register access from both hosts
  input  logic [HOSTS-1:0]                       host_reg_req,
  input  logic [HOSTS-1:0][2:0]                  host_reg_port,
  input  logic [HOSTS-1:0]                       host_reg_write,
  input  logic [HOSTS-1:0][5:0]                  host_reg_addr,
  input  logic [HOSTS-1:0][7:0]                  host_reg_wdata,
  output logic [HOSTS-1:0]                       host_reg_ack,
  output logic [HOSTS-1:0][7:0]                  host_reg_rdata,
  output logic [ULPI_PORTS-1:0]                  port_reg_req,
  output logic                                   port_reg_write,
  output logic [5:0]                             port_reg_addr,
  output logic [7:0]                             port_reg_wdata,
  input  logic [ULPI_PORTS-1:0]                  port_reg_ack,
  input  logic [ULPI_PORTS-1:0][7:0]             port_reg_rdata
);

endmodule
