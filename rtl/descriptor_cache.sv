// ----------------------------------------------------------------------------
// descriptor_cache.sv
// Captured enumeration of one port's device
// ----------------------------------------------------------------------------

module descriptor_cache
  import hub_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Host and device traffic
  input  logic [HOSTS-1:0]                       up_rx_valid,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]       up_rx_entry,
  input  logic                                   down_rx_valid,
  input  logic [ENTRY_BITS-1:0]                  down_rx_entry,
  input  logic                                   owner,
  input  logic [HOSTS-1:0][6:0]                  hub_address,

  // Port state
  input  logic                                   high_speed,
  input  logic                                   attach,
  input  logic                                   invalidate,
  input  logic [6:0]                             owner_addr,
  input  logic [6:0]                             device_addr,

  // Answers to the new owner on a high-speed port
  output logic                                   up_valid,
  output logic [ENTRY_BITS-1:0]                  up_entry,
  input  logic                                   up_ready,
  output logic                                   abort,
  output logic                                   mask_ep0,

  // Address map updates
  output logic                                   set_address,
  output logic [6:0]                             set_address_value,
  output logic                                   set_transparent,

  // Enumeration state
  output logic                                   entry_valid,
  output logic                                   emulating,

  // Answers on a full- or low-speed port, through the translator
  output logic                                   answer,
  output logic [10:0]                            answer_length,
  input  logic                                   read_req,
  input  logic [8:0]                             read_addr,
  output logic                                   read_ack,
  output logic [31:0]                            read_data,

  // Descriptor memory
  output logic                                   mem_men,
  output logic                                   mem_wen,
  output logic                                   mem_ren,
  output logic [8:0]                             mem_addr,
  output logic [31:0]                            mem_din,
  input  logic [31:0]                            mem_dout
);

endmodule
