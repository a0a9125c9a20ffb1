// ----------------------------------------------------------------------------
// hub_microframe_timer.sv
// Microframe timer locked to the host's SOF
// ----------------------------------------------------------------------------

module hub_microframe_timer
  import hub_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rx_valid,
  input  logic [ENTRY_BITS-1:0] rx_entry,

  output logic                  microframe_tick,
  output logic [13:0]           microframe_count
);

  // A SOF this many cycles after a wrap belongs to the boundary the wrap has
  // already counted, so it restarts the count without a second tick.
  localparam int LATE_WINDOW = 64;

  logic [1:0]  tag;
  logic [7:0]  value;

  assign tag   = rx_entry[9:8];
  assign value = rx_entry[7:0];

  // --------------------------------------------------------------------------
  // SOF detection
  // --------------------------------------------------------------------------

  logic        sof_open;
  logic [1:0]  sof_bytes;
  logic [10:0] sof_frame;
  logic        sof_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_open  <= 1'b0;
      sof_bytes <= 2'd0;
      sof_frame <= 11'd0;
      sof_good  <= 1'b0;
    end else begin
      sof_good <= 1'b0;

      if (rx_valid && tag == TAG_FIRST) begin
        sof_open  <= value == PID_SOF;
        sof_bytes <= 2'd0;
      end

      if (rx_valid && tag == TAG_DATA && sof_open) begin
        if (sof_bytes != 2'd3) begin
          sof_bytes <= sof_bytes + 2'd1;
        end
        if (sof_bytes == 2'd0) begin
          sof_frame[7:0] <= value;
        end
        if (sof_bytes == 2'd1) begin
          sof_frame[10:8] <= value[2:0];
        end
      end

      if (rx_valid && tag == TAG_END) begin
        sof_good <= sof_open && sof_bytes == 2'd2 && value[2:0] == 3'b000;
        sof_open <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count and microframe index
  // --------------------------------------------------------------------------

  logic [13:0] cycle_count;
  logic        wrapped;
  logic        late;
  logic        wrap;
  logic [13:0] expected;

  assign late     = wrapped && cycle_count < 14'(LATE_WINDOW);
  assign wrap     = cycle_count == 14'(MICROFRAME_CYCLES - 1);
  assign expected = late ? microframe_count : microframe_count + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count      <= 14'd0;
      wrapped          <= 1'b0;
      microframe_tick  <= 1'b0;
      microframe_count <= 14'd0;
    end else begin
      microframe_tick <= 1'b0;

      if (sof_good) begin
        cycle_count     <= 14'd0;
        wrapped         <= 1'b0;
        microframe_tick <= !late;

        // Keep the counted microframe while the host stays in the same frame
        microframe_count[13:3] <= sof_frame;
        microframe_count[2:0]  <= sof_frame == expected[13:3] ? expected[2:0] : 3'd0;
      end else if (wrap) begin
        cycle_count      <= 14'd0;
        wrapped          <= 1'b1;
        microframe_tick  <= 1'b1;
        microframe_count <= microframe_count + 14'd1;
      end else begin
        cycle_count <= cycle_count + 14'd1;
      end
    end
  end

endmodule
