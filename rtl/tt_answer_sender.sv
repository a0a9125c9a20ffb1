// ----------------------------------------------------------------------------
// tt_answer_sender.sv
// Handshakes and buffered data to the owning host
// ----------------------------------------------------------------------------

module tt_answer_sender
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Answer from the slot table
  input  logic                                   answer_valid,
  input  logic                                   answer_data,
  input  logic [7:0]                             answer_pid,
  input  logic [1:0]                             answer_slot,
  input  logic [6:0]                             answer_length,
  input  logic                                   answer_link_crc,

  // Packet to the owner
  output logic                                   up_valid,
  output logic [ENTRY_BITS-1:0]                  up_entry,
  input  logic                                   up_ready,

  // Buffer reads
  output logic                                   read_request,
  output logic [1:0]                             read_slot,
  output logic [4:0]                             read_word,
  input  logic                                   read_grant,
  input  logic                                   read_valid,
  input  logic [31:0]                            read_data,

  output logic                                   busy
);

  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_PID  = 2'd1;
  localparam logic [1:0] SEND_BODY = 2'd2;
  localparam logic [1:0] SEND_END  = 2'd3;

  logic [1:0] state_q;
  logic [7:0] pid_q;
  logic       data_q;
  logic [1:0] slot_q;
  logic [6:0] length_q;
  logic       link_crc_q;
  logic [6:0] sent_q;

  // --------------------------------------------------------------------------
  // Word prefetch, two words deep
  // --------------------------------------------------------------------------

  logic [1:0][31:0] words_q;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [1:0]       held_q;
  logic [1:0]       reserved_q;
  logic [4:0]       fetch_word_q;
  logic [4:0]       words_needed;
  logic             pop;

  assign words_needed = 5'((length_q + 7'd3) >> 2);
  assign read_request = (state_q != SEND_IDLE) & data_q & (fetch_word_q < words_needed) & (reserved_q != 2'd2);
  assign read_slot    = slot_q;
  assign read_word    = fetch_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q         <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      held_q          <= 2'd0;
      reserved_q      <= 2'd0;
      fetch_word_q    <= 5'd0;
    end else if (answer_valid & (state_q == SEND_IDLE)) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      held_q          <= 2'd0;
      reserved_q      <= 2'd0;
      fetch_word_q    <= 5'd0;
    end else begin
      if (read_grant) begin
        fetch_word_q <= fetch_word_q + 5'd1;
      end
      if (read_valid) begin
        words_q[write_pointer_q] <= read_data;
        write_pointer_q          <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      held_q     <= held_q + 2'(read_valid) - 2'(pop);
      reserved_q <= reserved_q + 2'(read_grant) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Packet entries
  // --------------------------------------------------------------------------

  logic                  out_valid_q;
  logic [ENTRY_BITS-1:0] out_entry_q;
  logic                  load;
  logic [7:0]            end_status;
  logic [31:0]           current_word;
  logic [7:0]            body_byte;
  logic                  last_byte;

  assign load         = ~out_valid_q | up_ready;
  assign current_word = words_q[read_pointer_q];
  assign body_byte    = current_word[8 * sent_q[1:0] +: 8];
  assign last_byte    = (sent_q + 7'd1 == length_q);
  assign pop          = (state_q == SEND_BODY) & load & (held_q != 2'd0) & ((sent_q[1:0] == 2'd3) | last_byte);

  // Cached data goes without CRC bytes, so the link appends them
  always_comb begin
    end_status               = 8'd0;
    end_status[END_TX_CRC16] = data_q & link_crc_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= SEND_IDLE;
      pid_q       <= 8'd0;
      data_q      <= 1'b0;
      slot_q      <= 2'd0;
      length_q    <= 7'd0;
      link_crc_q  <= 1'b0;
      sent_q      <= 7'd0;
      out_valid_q <= 1'b0;
      out_entry_q <= '0;
    end else begin
      if (up_ready) begin
        out_valid_q <= 1'b0;
      end

      case (state_q)
        SEND_IDLE: begin
          if (answer_valid) begin
            state_q    <= SEND_PID;
            pid_q      <= answer_pid;
            data_q     <= answer_data;
            slot_q     <= answer_slot;
            length_q   <= answer_length;
            link_crc_q <= answer_link_crc;
            sent_q     <= 7'd0;
          end
        end

        SEND_PID: begin
          if (load) begin
            out_valid_q <= 1'b1;
            out_entry_q <= {TAG_FIRST, pid_q};
            state_q     <= (data_q & (length_q != 7'd0)) ? SEND_BODY : SEND_END;
          end
        end

        SEND_BODY: begin
          if (load & (held_q != 2'd0)) begin
            out_valid_q <= 1'b1;
            out_entry_q <= {TAG_DATA, body_byte};
            sent_q      <= sent_q + 7'd1;
            if (last_byte) begin
              state_q <= SEND_END;
            end
          end
        end

        default: begin
          if (load) begin
            out_valid_q <= 1'b1;
            out_entry_q <= {TAG_END, end_status};
            state_q     <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  assign up_valid = out_valid_q;
  assign up_entry = out_entry_q;
  assign busy     = (state_q != SEND_IDLE) | out_valid_q | (reserved_q != 2'd0) | answer_valid;

endmodule
