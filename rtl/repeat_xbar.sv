// ----------------------------------------------------------------------------
// repeat_xbar.sv
// Byte crossbar between the two hosts and three ports
// ----------------------------------------------------------------------------

module repeat_xbar
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Receive streams of the ULPI ports
  input  logic [HOSTS-1:0]                       up_rx_valid,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]       up_rx_entry,
  input  logic [DOWN_PORTS-1:0]                  down_rx_valid,
  input  logic [DOWN_PORTS-1:0][ENTRY_BITS-1:0]  down_rx_entry,

  // Transmit streams of the ULPI ports
  output logic [HOSTS-1:0]                       up_tx_valid,
  output logic [HOSTS-1:0][ENTRY_BITS-1:0]       up_tx_entry,
  input  logic [HOSTS-1:0]                       up_tx_ready,
  output logic [DOWN_PORTS-1:0]                  down_tx_valid,
  output logic [DOWN_PORTS-1:0][ENTRY_BITS-1:0]  down_tx_entry,
  input  logic [DOWN_PORTS-1:0]                  down_tx_ready,

  // Port presence, low while a ULPI domain is in reset
  input  logic [HOSTS-1:0]                       up_present,
  input  logic [DOWN_PORTS-1:0]                  down_present,

  // Ownership and repeat enables
  input  logic [DOWN_PORTS-1:0]                  owner,
  input  logic [HOSTS-1:0][DOWN_PORTS-1:0]       repeat_enable,
  input  logic [HOSTS-1:0][DOWN_PORTS-1:0]       sof_only,

  // Address map
  input  logic [DOWN_PORTS-1:0]                  map_valid,
  input  logic [DOWN_PORTS-1:0]                  map_transparent,
  input  logic [DOWN_PORTS-1:0][6:0]             map_owner_addr,
  input  logic [DOWN_PORTS-1:0][6:0]             map_device_addr,

  // Cached control transfers
  input  logic [DOWN_PORTS-1:0]                  cache_abort,
  input  logic [DOWN_PORTS-1:0]                  cache_mask_ep0,

  // Hub controller packets to their hosts
  input  logic [HOSTS-1:0]                       hc_valid,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]       hc_entry,
  output logic [HOSTS-1:0]                       hc_ready,

  // Translator packets to the owner and to the port
  input  logic [DOWN_PORTS-1:0]                  tt_up_valid,
  input  logic [DOWN_PORTS-1:0][ENTRY_BITS-1:0]  tt_up_entry,
  output logic [DOWN_PORTS-1:0]                  tt_up_ready,
  input  logic [DOWN_PORTS-1:0]                  tt_down_valid,
  input  logic [DOWN_PORTS-1:0][ENTRY_BITS-1:0]  tt_down_entry,
  output logic [DOWN_PORTS-1:0]                  tt_down_ready,

  // Cache packets to the owner
  input  logic [DOWN_PORTS-1:0]                  cache_valid,
  input  logic [DOWN_PORTS-1:0][ENTRY_BITS-1:0]  cache_entry,
  output logic [DOWN_PORTS-1:0]                  cache_ready,

  // Activity, for handover
  output logic [DOWN_PORTS-1:0]                  port_busy
);

endmodule
