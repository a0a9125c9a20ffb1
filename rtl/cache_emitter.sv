// ----------------------------------------------------------------------------
// cache_emitter.sv
// Cached handshakes and data packets toward the owner
// ----------------------------------------------------------------------------

module cache_emitter
  import hub_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Packet request, taken only while idle
  input  logic                  start,
  input  logic                  data,
  input  logic [7:0]            pid,
  input  logic [6:0]            count,
  input  logic [8:0]            word,
  output logic                  busy,

  // Descriptor words
  output logic                  read_request,
  output logic [8:0]            read_address,
  input  logic                  read_grant,
  input  logic                  read_return,
  input  logic [31:0]           read_word,

  // Stream to the owner's upstream port
  output logic                  up_valid,
  output logic [ENTRY_BITS-1:0] up_entry,
  input  logic                  up_ready
);

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_PID,
    EMIT_BYTES,
    EMIT_END
  } emit_state_t;

  emit_state_t     state_q;
  logic            data_q;
  logic [7:0]      pid_q;
  logic [6:0]      left_q;
  logic [1:0]      lane_q;
  logic [8:0]      address_q;
  logic            wanted_q;
  logic            word_ok_q;
  logic            valid_q;
  logic [9:0]      entry_q;

  logic            load;
  logic            take_byte;

  assign busy         = (state_q != EMIT_IDLE) | valid_q;
  assign read_request = wanted_q;
  assign read_address = address_q;
  assign up_valid     = valid_q;
  assign up_entry     = entry_q;

  // Output register free
  assign load      = ~valid_q | up_ready;
  assign take_byte = load & (state_q == EMIT_BYTES) & word_ok_q;

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= EMIT_IDLE;
      data_q    <= 1'b0;
      pid_q     <= 8'h00;
      left_q    <= 7'd0;
      lane_q    <= 2'd0;
      address_q <= 9'd0;
      wanted_q  <= 1'b0;
      word_ok_q <= 1'b0;
    end else begin
      if (read_grant) begin
        wanted_q <= 1'b0;
      end
      if (read_return) begin
        word_ok_q <= 1'b1;
      end

      case (state_q)
        EMIT_IDLE: begin
          if (start) begin
            state_q   <= EMIT_PID;
            data_q    <= data;
            pid_q     <= pid;
            left_q    <= count;
            lane_q    <= 2'd0;
            address_q <= word;
            wanted_q  <= data & (count != 7'd0);
            word_ok_q <= 1'b0;
          end
        end

        EMIT_PID: begin
          if (load) begin
            if (data_q && left_q != 7'd0) begin
              state_q <= EMIT_BYTES;
            end else begin
              state_q <= EMIT_END;
            end
          end
        end

        EMIT_BYTES: begin
          if (take_byte) begin
            lane_q <= lane_q + 2'd1;
            left_q <= left_q - 7'd1;
            if (left_q == 7'd1) begin
              state_q <= EMIT_END;
            end else if (lane_q == 2'd3) begin
              address_q <= address_q + 9'd1;
              wanted_q  <= 1'b1;
              word_ok_q <= 1'b0;
            end
          end
        end

        EMIT_END: begin
          if (load) begin
            state_q <= EMIT_IDLE;
          end
        end

        default: begin
          state_q <= EMIT_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      entry_q <= 10'd0;
    end else if (load) begin
      case (state_q)
        EMIT_PID: begin
          valid_q <= 1'b1;
          entry_q <= {TAG_FIRST, pid_q};
        end
        EMIT_BYTES: begin
          valid_q <= word_ok_q;
          entry_q <= {TAG_DATA, read_word[8*lane_q +: 8]};
        end
        EMIT_END: begin
          valid_q <= 1'b1;
          entry_q <= {TAG_END, 6'b000000, data_q, 1'b0};
        end
        default: begin
          valid_q <= 1'b0;
        end
      endcase
    end
  end

endmodule
