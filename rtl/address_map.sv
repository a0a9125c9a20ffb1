// ----------------------------------------------------------------------------
// address_map.sv
// Owner and device addresses of each downstream port
// ----------------------------------------------------------------------------

module address_map
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Port resets, real and emulated
  input  logic [DOWN_PORTS-1:0]                  real_reset,
  input  logic [DOWN_PORTS-1:0]                  emulated_reset,
  input  logic [DOWN_PORTS-1:0]                  invalidate,

  // Snooped SET_ADDRESS and hub class, from the caches
  input  logic [DOWN_PORTS-1:0]                  set_address,
  input  logic [DOWN_PORTS-1:0][6:0]             set_address_value,
  input  logic [DOWN_PORTS-1:0]                  set_transparent,

  // Map
  output logic [DOWN_PORTS-1:0]                  map_valid,
  output logic [DOWN_PORTS-1:0]                  map_transparent,
  output logic [DOWN_PORTS-1:0][6:0]             map_owner_addr,
  output logic [DOWN_PORTS-1:0][6:0]             map_device_addr
);

endmodule
