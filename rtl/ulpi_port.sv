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

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Core half, register request
  // --------------------------------------------------------------------------

  logic       request_level;
  logic       request_write;
  logic [5:0] request_address;
  logic [7:0] request_wdata;
  logic       done_synced;
  logic [7:0] link_rdata;

  // Address and data are held in core flops while the request level crosses, so that the ULPI
  // side reads them stable
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_level   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 6'h00;
      request_wdata   <= 8'h00;
      reg_ack         <= 1'b0;
      reg_rdata       <= 8'h00;
    end else begin
      reg_ack <= 1'b0;

      if (!request_level && reg_req && !done_synced) begin
        request_level   <= 1'b1;
        request_write   <= reg_write;
        request_address <= reg_addr;
        request_wdata   <= reg_wdata;
      end

      if (request_level && done_synced) begin
        request_level <= 1'b0;
        reg_ack       <= 1'b1;
        reg_rdata     <= link_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core half, streams
  // --------------------------------------------------------------------------

  logic                  core_running;
  logic [COUNT_BITS-1:0] rx_count;
  logic [COUNT_BITS-1:0] tx_free;
  logic                  tx_write;

  // Keeps tx_ready low in reset, where the free count alone would read as empty
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign rx_valid = rx_count != '0;
  assign tx_ready = core_running & (tx_free != '0);
  assign tx_write = tx_valid & tx_ready;

  // --------------------------------------------------------------------------
  // Elasticity FIFOs
  // --------------------------------------------------------------------------

  logic                  rx_write;
  logic [ENTRY_BITS-1:0] rx_write_entry;
  logic [COUNT_BITS-1:0] rx_free;
  logic [COUNT_BITS-1:0] tx_count;
  logic [ENTRY_BITS-1:0] tx_head;
  logic [ENTRY_BITS-1:0] tx_next;
  logic                  tx_gate;
  logic                  tx_pop;

  ulpi_gray_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (ulpi_clk),
    .write_rst_n  (ulpi_rst_n),
    .write_enable (rx_write),
    .write_data   (rx_write_entry),
    .write_free   (rx_free),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_gate    (rx_valid),
    .read_enable  (rx_valid),
    .read_count   (rx_count),
    .read_head    (rx_entry),
    .read_next    ()
  );

  ulpi_gray_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_enable (tx_write),
    .write_data   (tx_entry),
    .write_free   (tx_free),
    .read_clk     (ulpi_clk),
    .read_rst_n   (ulpi_rst_n),
    .read_gate    (tx_gate),
    .read_enable  (tx_pop),
    .read_count   (tx_count),
    .read_head    (tx_head),
    .read_next    (tx_next)
  );

  // --------------------------------------------------------------------------
  // ULPI half
  // --------------------------------------------------------------------------

  logic [7:0] pad_data;
  logic       pad_dir;
  logic       pad_nxt;
  logic       pad_dir_last;
  logic       bus_synced;
  logic       register_cycle;
  logic [1:0] line_state;
  logic       host_disconnect;
  logic       core_request;
  logic       core_done;
  logic       port_reset_synced;
  logic       ulpi_ready;
  logic       ulpi_connected;
  logic [1:0] ulpi_speed;

  synchronizer u_request_sync (
    .clk      (ulpi_clk),
    .rst_n    (ulpi_rst_n),
    .async_in (request_level),
    .sync_out (core_request)
  );

  // The port reset is the owner's choice of two hosts' requests, so it is
  // registered in the core before it crosses, to keep glitches out of the
  // synchronizer
  logic port_reset_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_reset_core <= 1'b0;
    end else begin
      port_reset_core <= port_reset;
    end
  end

  synchronizer u_port_reset_sync (
    .clk      (ulpi_clk),
    .rst_n    (ulpi_rst_n),
    .async_in (port_reset_core),
    .sync_out (port_reset_synced)
  );

  ulpi_link #(
    .UPSTREAM   (UPSTREAM),
    .COUNT_BITS (COUNT_BITS)
  ) u_link (
    .clk             (ulpi_clk),
    .rst_n           (ulpi_rst_n),
    .scan_en         (scan_en),
    .ulpi_data_in    (ulpi_data_in),
    .ulpi_data_out   (ulpi_data_out),
    .ulpi_data_oe    (ulpi_data_oe),
    .ulpi_dir        (ulpi_dir),
    .ulpi_nxt        (ulpi_nxt),
    .ulpi_stp        (ulpi_stp),
    .pad_data        (pad_data),
    .pad_dir         (pad_dir),
    .pad_nxt         (pad_nxt),
    .pad_dir_last    (pad_dir_last),
    .bus_synced      (bus_synced),
    .register_cycle  (register_cycle),
    .line_state      (line_state),
    .host_disconnect (host_disconnect),
    .tx_count        (tx_count),
    .tx_head         (tx_head),
    .tx_next         (tx_next),
    .tx_gate         (tx_gate),
    .tx_pop          (tx_pop),
    .core_request    (core_request),
    .core_write      (request_write),
    .core_address    (request_address),
    .core_wdata      (request_wdata),
    .core_done       (core_done),
    .core_rdata      (link_rdata),
    .port_reset      (port_reset_synced),
    .ready           (ulpi_ready),
    .connected       (ulpi_connected),
    .speed           (ulpi_speed)
  );

  ulpi_rx_framer #(
    .FREE_BITS (COUNT_BITS)
  ) u_framer (
    .clk             (ulpi_clk),
    .rst_n           (ulpi_rst_n),
    .scan_en         (scan_en),
    .pad_data        (pad_data),
    .pad_dir         (pad_dir),
    .pad_nxt         (pad_nxt),
    .pad_dir_last    (pad_dir_last),
    .bus_synced      (bus_synced),
    .register_cycle  (register_cycle),
    .fifo_free       (rx_free),
    .fifo_write      (rx_write),
    .fifo_entry      (rx_write_entry),
    .line_state      (line_state),
    .host_disconnect (host_disconnect)
  );

  // --------------------------------------------------------------------------
  // Status into the core
  // --------------------------------------------------------------------------

  synchronizer u_done_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (core_done),
    .sync_out (done_synced)
  );

  synchronizer u_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (ulpi_ready),
    .sync_out (link_ready)
  );

  if (UPSTREAM) begin : g_upstream
    assign link_connected = 1'b0;
    assign link_speed     = SPEED_HIGH;
  end else begin : g_downstream
    synchronizer u_connected_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (ulpi_connected),
      .sync_out (link_connected)
    );

    // Speed changes only while the port is in reset, and is read after the reset ends
    for (genvar i = 0; i < 2; i++) begin : g_speed_sync
      synchronizer #(
        .RESET_VALUE (SPEED_FULL[i])
      ) u_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (ulpi_speed[i]),
        .sync_out (link_speed[i])
      );
    end
  end

endmodule
