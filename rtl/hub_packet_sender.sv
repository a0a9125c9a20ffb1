// ----------------------------------------------------------------------------
// hub_packet_sender.sv
// Handshake and data packets onto the transmit stream
// ----------------------------------------------------------------------------

module hub_packet_sender
  import hub_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Packet request, taken only while idle
  input  logic                  send_start,
  input  logic [7:0]            send_pid,
  input  logic                  send_data,
  input  logic [2:0]            send_source,
  input  logic [4:0]            send_length,

  // Byte fetch from the descriptor ROM, one cycle of latency
  output logic                  fetch_load,
  output logic                  fetch_literal,
  output logic [7:0]            fetch_byte,
  output logic [2:0]            fetch_source,
  output logic [4:0]            fetch_index,
  input  logic [7:0]            fetch_q,

  output logic                  tx_valid,
  output logic [ENTRY_BITS-1:0] tx_entry,
  input  logic                  tx_ready,

  output logic                  busy
);

  localparam logic [1:0] ITEM_IDLE = 2'd0;
  localparam logic [1:0] ITEM_PID  = 2'd1;
  localparam logic [1:0] ITEM_BYTE = 2'd2;
  localparam logic [1:0] ITEM_END  = 2'd3;

  // The three stages move together whenever the output register is free
  logic       advance;

  assign advance = !tx_valid || tx_ready;

  // --------------------------------------------------------------------------
  // Item sequence
  // --------------------------------------------------------------------------

  logic [1:0] item;
  logic [4:0] index;
  logic [7:0] pid;
  logic       data;
  logic [2:0] source;
  logic [4:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item   <= ITEM_IDLE;
      index  <= 5'd0;
      pid    <= 8'h00;
      data   <= 1'b0;
      source <= 3'd0;
      length <= 5'd0;
    end else if (item == ITEM_IDLE) begin
      if (send_start) begin
        item   <= ITEM_PID;
        index  <= 5'd0;
        pid    <= send_pid;
        data   <= send_data;
        source <= send_source;
        length <= send_length;
      end
    end else if (advance) begin
      case (item)
        ITEM_PID: begin
          item <= data && length != 5'd0 ? ITEM_BYTE : ITEM_END;
        end
        ITEM_BYTE: begin
          index <= index + 5'd1;
          if (index == length - 5'd1) begin
            item <= ITEM_END;
          end
        end
        default: begin
          item <= ITEM_IDLE;
        end
      endcase
    end
  end

  assign fetch_load    = advance;
  assign fetch_literal = item != ITEM_BYTE;
  assign fetch_byte    = item == ITEM_PID ? pid : {6'd0, data, 1'b0};
  assign fetch_source  = source;
  assign fetch_index   = index;

  // --------------------------------------------------------------------------
  // Tag stage and output register
  // --------------------------------------------------------------------------

  logic       staged;
  logic [1:0] staged_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged     <= 1'b0;
      staged_tag <= TAG_DATA;
      tx_valid   <= 1'b0;
      tx_entry   <= '0;
    end else if (advance) begin
      staged     <= item != ITEM_IDLE;
      staged_tag <= item == ITEM_PID ? TAG_FIRST : item == ITEM_END ? TAG_END : TAG_DATA;
      tx_valid   <= staged;
      tx_entry   <= {staged_tag, fetch_q};
    end
  end

  assign busy = item != ITEM_IDLE || staged || tx_valid;

endmodule
