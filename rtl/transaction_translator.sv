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
  output logic                                   mem_clk,

  // Host traffic and ownership
  input  logic [HOSTS-1:0]                       up_rx_valid,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]       up_rx_entry,
  input  logic                                   owner,
  input  logic [HOSTS-1:0][6:0]                  hub_address,
  input  logic [HOSTS-1:0]                       up_domain_reset,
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

  // Translator requests of each host
  input  logic [HOSTS-1:0]                       clear_buffer,
  input  logic [HOSTS-1:0][15:0]                 clear_buffer_value,
  input  logic [HOSTS-1:0]                       reset_translator,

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

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic root_clk;
  logic root_enable;
  logic gated_clk;
  logic owner_entry;
  logic owner_tick;
  logic host_request;
  logic receiver_busy;
  logic table_busy;
  logic answer_busy;
  logic engine_busy;
  logic buffer_busy;
  logic units_busy;
  logic active;

  assign owner_entry  = up_rx_valid[owner];
  assign owner_tick   = microframe_tick[owner];
  assign host_request = |clear_buffer | |reset_translator;
  assign units_busy   = receiver_busy | table_busy | answer_busy | engine_busy | buffer_busy;
  assign active       = owner_entry | owner_tick | host_request | units_busy;

  // The owner's entries and ticks and either host's translator requests open the root for the
  // coming edge. The busy terms come from flops that change only at edges the activity gate
  // passed, so a busy that rises finds the enable flop already set.
  root_clock_gate u_root_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wake      (owner_entry | owner_tick | host_request),
    .busy      (units_busy),
    .enable    (root_enable),
    .gated_clk (root_clk)
  );

  // The buffer memories take the root clock, which passes every edge that carries an access
  assign mem_clk = root_clk;

  clock_gate u_activity_gate (
    .clk       (clk),
    .enable    (active & root_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Splits from the owner
  // --------------------------------------------------------------------------

  logic        request_valid;
  logic        request_complete;
  logic        request_host;
  logic [1:0]  request_type;
  logic [1:0]  request_kind;
  logic [10:0] request_token;
  logic        request_data_one;
  logic [6:0]  request_length;
  logic        request_slot_valid;
  logic [1:0]  request_slot;
  logic [3:0]  slot_free;

  // Buffer requesters in priority order
  localparam int HOST_WRITE   = 0;
  localparam int ANSWER_READ  = 1;
  localparam int DEVICE_WRITE = 2;
  localparam int ISSUE_READ   = 3;

  logic [3:0]       buffer_request;
  logic [3:0]       buffer_write;
  logic [3:0][1:0]  buffer_slot;
  logic [3:0][4:0]  buffer_word;
  logic [3:0][31:0] buffer_data;
  logic [3:0]       buffer_grant;
  logic [3:0]       buffer_read_valid;
  logic [31:0]      buffer_read_data;

  tt_split_receiver #(
    .PORT (PORT)
  ) u_split_receiver (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .up_rx_valid        (up_rx_valid),
    .up_rx_entry        (up_rx_entry),
    .owner              (owner),
    .hub_address        (hub_address),
    .up_domain_reset    (up_domain_reset),
    .slot_free          (slot_free),
    .request_valid      (request_valid),
    .request_complete   (request_complete),
    .request_host       (request_host),
    .request_type       (request_type),
    .request_kind       (request_kind),
    .request_token      (request_token),
    .request_data_one   (request_data_one),
    .request_length     (request_length),
    .request_slot_valid (request_slot_valid),
    .request_slot       (request_slot),
    .write_request      (buffer_request[HOST_WRITE]),
    .write_slot         (buffer_slot[HOST_WRITE]),
    .write_word         (buffer_word[HOST_WRITE]),
    .write_data         (buffer_data[HOST_WRITE]),
    .busy               (receiver_busy)
  );

  assign buffer_write[HOST_WRITE] = 1'b1;

  // --------------------------------------------------------------------------
  // Held transactions
  // --------------------------------------------------------------------------

  logic        answer_valid;
  logic        answer_data;
  logic [7:0]  answer_pid;
  logic [1:0]  answer_slot;
  logic [6:0]  answer_length;
  logic        answer_link_crc;
  logic        issue_valid;
  logic [1:0]  issue_slot;
  logic [1:0]  issue_type;
  logic [1:0]  issue_kind;
  logic [10:0] issue_token;
  logic        issue_data_one;
  logic [6:0]  issue_length;
  logic        issue_take;
  logic        complete_valid;
  logic [1:0]  complete_slot;
  logic [3:0]  complete_result;
  logic [6:0]  complete_length;
  logic        complete_link_crc;

  tt_slot_table u_slot_table (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .owner              (owner),
    .refuse_splits      (refuse_splits),
    .drop_splits        (drop_splits),
    .clear_buffer       (clear_buffer),
    .clear_buffer_value (clear_buffer_value),
    .reset_translator   (reset_translator),
    .request_valid      (request_valid),
    .request_complete   (request_complete),
    .request_host       (request_host),
    .request_type       (request_type),
    .request_kind       (request_kind),
    .request_token      (request_token),
    .request_data_one   (request_data_one),
    .request_length     (request_length),
    .request_slot_valid (request_slot_valid),
    .request_slot       (request_slot),
    .slot_free          (slot_free),
    .answer_valid       (answer_valid),
    .answer_data        (answer_data),
    .answer_pid         (answer_pid),
    .answer_slot        (answer_slot),
    .answer_length      (answer_length),
    .answer_link_crc    (answer_link_crc),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_type         (issue_type),
    .issue_kind         (issue_kind),
    .issue_token        (issue_token),
    .issue_data_one     (issue_data_one),
    .issue_length       (issue_length),
    .issue_take         (issue_take),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_result    (complete_result),
    .complete_length    (complete_length),
    .complete_link_crc  (complete_link_crc),
    .split_start        (split_start),
    .split_done         (split_done),
    .split_periodic     (split_periodic),
    .split_key          (split_key),
    .busy               (table_busy)
  );

  // --------------------------------------------------------------------------
  // Answers to the owner
  // --------------------------------------------------------------------------

  tt_answer_sender u_answer_sender (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_pid      (answer_pid),
    .answer_slot     (answer_slot),
    .answer_length   (answer_length),
    .answer_link_crc (answer_link_crc),
    .up_valid        (up_valid),
    .up_entry        (up_entry),
    .up_ready        (up_ready),
    .read_request    (buffer_request[ANSWER_READ]),
    .read_slot       (buffer_slot[ANSWER_READ]),
    .read_word       (buffer_word[ANSWER_READ]),
    .read_grant      (buffer_grant[ANSWER_READ]),
    .read_valid      (buffer_read_valid[ANSWER_READ]),
    .read_data       (buffer_read_data),
    .busy            (answer_busy)
  );

  assign buffer_write[ANSWER_READ] = 1'b0;
  assign buffer_data[ANSWER_READ]  = 32'd0;

  // --------------------------------------------------------------------------
  // Transactions on the port
  // --------------------------------------------------------------------------

  tt_port_engine u_port_engine (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .owner               (owner),
    .microframe_tick     (microframe_tick),
    .microframe_count    (microframe_count),
    .port_enabled        (port_enabled),
    .link_speed          (link_speed),
    .down_rx_valid       (down_rx_valid),
    .down_rx_entry       (down_rx_entry),
    .down_valid          (down_valid),
    .down_entry          (down_entry),
    .down_ready          (down_ready),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_type          (issue_type),
    .issue_kind          (issue_kind),
    .issue_token         (issue_token),
    .issue_data_one      (issue_data_one),
    .issue_length        (issue_length),
    .issue_take          (issue_take),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_result     (complete_result),
    .complete_length     (complete_length),
    .complete_link_crc   (complete_link_crc),
    .cache_answer        (cache_answer),
    .cache_answer_length (cache_answer_length),
    .cache_read_req      (cache_read_req),
    .cache_read_addr     (cache_read_addr),
    .cache_read_ack      (cache_read_ack),
    .cache_read_data     (cache_read_data),
    .read_request        (buffer_request[ISSUE_READ]),
    .read_slot           (buffer_slot[ISSUE_READ]),
    .read_word           (buffer_word[ISSUE_READ]),
    .read_grant          (buffer_grant[ISSUE_READ]),
    .read_valid          (buffer_read_valid[ISSUE_READ]),
    .read_data           (buffer_read_data),
    .write_request       (buffer_request[DEVICE_WRITE]),
    .write_slot          (buffer_slot[DEVICE_WRITE]),
    .write_word          (buffer_word[DEVICE_WRITE]),
    .write_data          (buffer_data[DEVICE_WRITE]),
    .write_grant         (buffer_grant[DEVICE_WRITE]),
    .busy                (engine_busy)
  );

  assign buffer_write[DEVICE_WRITE] = 1'b1;
  assign buffer_write[ISSUE_READ]   = 1'b0;
  assign buffer_data[ISSUE_READ]    = 32'd0;

  // --------------------------------------------------------------------------
  // Buffer memories
  // --------------------------------------------------------------------------

  tt_buffer_access u_buffer_access (
    .clk           (root_clk),
    .branch_clk    (clk),
    .branch_enable (root_enable),
    .buffer_clk    (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (buffer_request),
    .request_write (buffer_write),
    .request_slot  (buffer_slot),
    .request_word  (buffer_word),
    .request_data  (buffer_data),
    .grant         (buffer_grant),
    .read_valid    (buffer_read_valid),
    .read_data     (buffer_read_data),
    .busy          (buffer_busy),
    .periodic_men  (periodic_men),
    .periodic_wen  (periodic_wen),
    .periodic_ren  (periodic_ren),
    .periodic_addr (periodic_addr),
    .periodic_din  (periodic_din),
    .periodic_dout (periodic_dout),
    .bulk_men      (bulk_men),
    .bulk_wen      (bulk_wen),
    .bulk_ren      (bulk_ren),
    .bulk_addr     (bulk_addr),
    .bulk_din      (bulk_din),
    .bulk_dout     (bulk_dout)
  );

endmodule
