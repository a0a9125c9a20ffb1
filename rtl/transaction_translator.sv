// ----------------------------------------------------------------------------
// transaction_translator.sv
// Split transactions for one full- or low-speed port
// ----------------------------------------------------------------------------

module transaction_translator
  import hub_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Host traffic and ownership
  input  logic [HOSTS-1:0]                       up_rx_valid,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]       up_rx_entry,
  input  logic                                   owner,
  input  logic [HOSTS-1:0][6:0]                  hub_address,
  input  logic [HOSTS-1:0]                       microframe_tick,
  input  logic [HOSTS-1:0][13:0]                 microframe_count,

  // Device traffic
  input  logic                                   down_rx_valid,
  input  logic [ENTRY_BITS-1:0]                  down_rx_entry,

  // Packets to the owner and to the device
  output logic                                   up_valid,
  output logic [ENTRY_BITS-1:0]                  up_entry,
  input  logic                                   up_ready,
  output logic                                   down_valid,
  output logic [ENTRY_BITS-1:0]                  down_entry,
  input  logic                                   down_ready,

  // Port state
  input  logic                                   port_enabled,
  input  logic [1:0]                             link_speed,

  // Handover
  input  logic [HOSTS-1:0]                       refuse_splits,
  input  logic [HOSTS-1:0]                       drop_splits,

  // Split tracker events
  output logic [HOSTS-1:0]                       split_start,
  output logic [HOSTS-1:0]                       split_done,
  output logic                                   split_periodic,
  output logic [10:0]                            split_key,

  // Cached answers on this port
  input  logic                                   cache_answer,
  input  logic [10:0]                            cache_answer_length,
  output logic                                   cache_read_req,
  output logic [8:0]                             cache_read_addr,
  input  logic                                   cache_read_ack,
  input  logic [31:0]                            cache_read_data,

  // Periodic buffer
  output logic                                   periodic_men,
  output logic                                   periodic_wen,
  output logic                                   periodic_ren,
  output logic [8:0]                             periodic_addr,
  output logic [31:0]                            periodic_din,
  input  logic [31:0]                            periodic_dout,

  // Non-periodic buffer
  output logic                                   bulk_men,
  output logic                                   bulk_wen,
  output logic                                   bulk_ren,
  output logic [8:0]                             bulk_addr,
  output logic [31:0]                            bulk_din,
  input  logic [31:0]                            bulk_dout
);

endmodule
