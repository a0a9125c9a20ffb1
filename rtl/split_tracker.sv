// ----------------------------------------------------------------------------
// split_tracker.sv
// Outstanding split transactions of one host
// ----------------------------------------------------------------------------

module split_tracker
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   microframe_tick,

  // Translator events
  input  logic [DOWN_PORTS-1:0]                  split_start,
  input  logic [DOWN_PORTS-1:0]                  split_done,
  input  logic [DOWN_PORTS-1:0]                  split_periodic,
  input  logic [DOWN_PORTS-1:0][10:0]            split_key,

  // Handover
  input  logic [DOWN_PORTS-1:0]                  drop_splits,
  output logic [DOWN_PORTS-1:0]                  splits_pending,

  // State memory
  output logic                                   mem_men,
  output logic                                   mem_wen,
  output logic                                   mem_ren,
  output logic [7:0]                             mem_addr,
  output logic [31:0]                            mem_din,
  input  logic [31:0]                            mem_dout
);

endmodule
