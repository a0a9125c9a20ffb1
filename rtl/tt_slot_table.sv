// ----------------------------------------------------------------------------
// tt_slot_table.sv
// Held split transactions and the answers to the host
// ----------------------------------------------------------------------------

module tt_slot_table
  import hub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Ownership and handover
  input  logic                                   owner,
  input  logic [HOSTS-1:0]                       refuse_splits,
  input  logic [HOSTS-1:0]                       drop_splits,

  // Translator requests of each host
  input  logic [HOSTS-1:0]                       clear_buffer,
  input  logic [HOSTS-1:0][15:0]                 clear_buffer_value,
  input  logic [HOSTS-1:0]                       reset_translator,

  // Decoded split
  input  logic                                   request_valid,
  input  logic                                   request_complete,
  input  logic                                   request_host,
  input  logic [1:0]                             request_type,
  input  logic [1:0]                             request_kind,
  input  logic [10:0]                            request_token,
  input  logic                                   request_data_one,
  input  logic [6:0]                             request_length,
  input  logic                                   request_slot_valid,
  input  logic [1:0]                             request_slot,
  output logic [3:0]                             slot_free,

  // Answer to the host
  output logic                                   answer_valid,
  output logic                                   answer_data,
  output logic [7:0]                             answer_pid,
  output logic [1:0]                             answer_slot,
  output logic [6:0]                             answer_length,
  output logic                                   answer_link_crc,

  // Next transaction for the port
  output logic                                   issue_valid,
  output logic [1:0]                             issue_slot,
  output logic [1:0]                             issue_type,
  output logic [1:0]                             issue_kind,
  output logic [10:0]                            issue_token,
  output logic                                   issue_data_one,
  output logic [6:0]                             issue_length,
  input  logic                                   issue_take,

  // Result from the port
  input  logic                                   complete_valid,
  input  logic [1:0]                             complete_slot,
  input  logic [3:0]                             complete_result,
  input  logic [6:0]                             complete_length,
  input  logic                                   complete_link_crc,

  // Split tracker events
  output logic [HOSTS-1:0]                       split_start,
  output logic [HOSTS-1:0]                       split_done,
  output logic                                   split_periodic,
  output logic [10:0]                            split_key,

  output logic                                   busy
);

  localparam int SLOTS = 4;

  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_QUEUED   = 3'd1;
  localparam logic [2:0] SLOT_BUSY     = 3'd2;
  localparam logic [2:0] SLOT_DONE     = 3'd3;
  localparam logic [2:0] SLOT_RETIRE   = 3'd4;
  localparam logic [2:0] SLOT_ANSWERED = 3'd5;
  localparam logic [2:0] SLOT_KEPT     = 3'd6;

  localparam logic [1:0] TYPE_INTERRUPT = 2'b11;
  localparam logic [1:0] KIND_IN        = 2'b10;

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][2:0]  state_q;
  logic [SLOTS-1:0]       host_q;
  logic [SLOTS-1:0][1:0]  type_q;
  logic [SLOTS-1:0][1:0]  kind_q;
  logic [SLOTS-1:0][10:0] token_q;
  logic [SLOTS-1:0]       data_one_q;
  logic [SLOTS-1:0][6:0]  length_q;
  logic [SLOTS-1:0][3:0]  result_q;
  logic [SLOTS-1:0]       link_crc_q;
  logic [SLOTS-1:0]       discard_q;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] settled;
  logic [SLOTS-1:0] kept;

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign free[s]    = (state_q[s] == SLOT_FREE);
    assign active[s]  = (state_q[s] == SLOT_QUEUED) | (state_q[s] == SLOT_BUSY) | (state_q[s] == SLOT_DONE);
    assign kept[s]    = (state_q[s] == SLOT_KEPT);
    assign settled[s] = (state_q[s] == SLOT_ANSWERED) | kept[s];
  end

  // --------------------------------------------------------------------------
  // Match of the split against the held slots
  // --------------------------------------------------------------------------

  // A start split shows that the host holds the answer of its endpoint's last transaction in
  // that direction, so it frees that kept answer and may reuse its slot. When its class has
  // neither a free slot nor such an answer, it takes the slot of another kept answer.
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] endpoint;
  logic [SLOTS-1:0] match_q;
  logic [SLOTS-1:0] endpoint_q;
  logic             decide_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    logic same_endpoint;

    assign same_endpoint = (host_q[s] == request_host)
                         & (type_q[s] == request_type)
                         & (token_q[s] == request_token);

    assign match[s]    = (active[s] | settled[s]) & ~discard_q[s] & same_endpoint
                       & (kind_q[s] == request_kind);
    assign endpoint[s] = kept[s] & ~request_complete & same_endpoint
                       & ((kind_q[s] == KIND_IN) == (request_kind == KIND_IN));
  end

  for (genvar c = 0; c < SLOTS; c += 2) begin : g_open
    logic crowded;

    assign crowded = ~(|free[c+1:c]) & ~(|endpoint[c+1:c]);

    assign slot_free[c]   = free[c]   | endpoint[c]   | (kept[c]   & crowded);
    assign slot_free[c+1] = free[c+1] | endpoint[c+1] | (kept[c+1] & crowded);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q    <= '0;
      endpoint_q <= '0;
      decide_q   <= 1'b0;
    end else begin
      match_q    <= match;
      endpoint_q <= endpoint;
      decide_q   <= request_valid;
    end
  end

  // --------------------------------------------------------------------------
  // CLEAR_TT_BUFFER and RESET_TT, a cycle after the request
  // --------------------------------------------------------------------------

  // wValue holds the endpoint in bits 3:0, the host's device address in 10:4, the type in
  // 12:11 and the direction in 15, where OUT covers the SETUP of a control endpoint
  logic [SLOTS-1:0] flush_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_flush
    logic [15:0] value;
    logic        cleared;

    assign value   = clear_buffer_value[host_q[s]];
    assign cleared = clear_buffer[host_q[s]]
                   & (token_q[s] == {value[3:0], value[10:4]})
                   & (type_q[s] == value[12:11])
                   & ((kind_q[s] == KIND_IN) == value[15]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flush_q[s] <= 1'b0;
      end else begin
        flush_q[s] <= ~free[s] & (cleared | reset_translator[host_q[s]]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision, one cycle after the match
  // --------------------------------------------------------------------------

  logic       hit;
  logic       start_hit;
  logic [1:0] hit_slot;
  logic       periodic;
  logic       allocate;
  logic       final_answer;
  logic       answer;
  logic       answer_is_data;
  logic [7:0] answer_handshake;

  always_comb begin
    hit_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (match_q[s]) begin
        hit_slot = 2'(s);
      end
    end
  end

  logic [3:0] hit_result;

  assign hit        = |match_q;
  assign start_hit  = |(match_q & active);
  assign hit_result = result_q[hit_slot];
  assign periodic   = (request_type == TYPE_INTERRUPT);

  always_comb begin
    allocate         = 1'b0;
    final_answer     = 1'b0;
    answer           = 1'b0;
    answer_is_data   = 1'b0;
    answer_handshake = PID_ERR;
    if (decide_q & ~request_complete) begin
      if (periodic) begin
        allocate = ~start_hit & ~refuse_splits[request_host] & request_slot_valid;
      end else begin
        answer = 1'b1;
        if (start_hit) begin
          answer_handshake = PID_ACK;
        end else if (refuse_splits[request_host] | ~request_slot_valid) begin
          answer_handshake = PID_NAK;
        end else begin
          allocate         = 1'b1;
          answer_handshake = PID_ACK;
        end
      end
    end else if (decide_q) begin
      answer = 1'b1;
      if (hit & ((state_q[hit_slot] == SLOT_DONE) | settled[hit_slot])) begin
        final_answer     = 1'b1;
        answer_is_data   = (hit_result[1:0] == 2'b11);
        answer_handshake = {~hit_result, hit_result};
      end else if (hit) begin
        answer_handshake = PID_NYET;
      end
    end
  end

  // The answer sender registers these in the same cycle
  assign answer_valid    = answer;
  assign answer_data     = answer_is_data;
  assign answer_pid      = answer_handshake;
  assign answer_slot     = hit_slot;
  assign answer_length   = length_q[hit_slot];
  assign answer_link_crc = link_crc_q[hit_slot];

  // --------------------------------------------------------------------------
  // Issue order: periodic first, then the older non-periodic slot
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] queued;
  logic             prefer_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_queued
    assign queued[s] = (state_q[s] == SLOT_QUEUED);
  end

  always_comb begin
    issue_valid = 1'b1;
    if (queued[2]) begin
      issue_slot = 2'd2;
    end else if (queued[3]) begin
      issue_slot = 2'd3;
    end else if (queued[{1'b0, prefer_q}]) begin
      issue_slot = {1'b0, prefer_q};
    end else if (queued[{1'b0, ~prefer_q}]) begin
      issue_slot = {1'b0, ~prefer_q};
    end else begin
      issue_valid = 1'b0;
      issue_slot  = 2'd0;
    end
  end

  assign issue_type     = type_q[issue_slot];
  assign issue_kind     = kind_q[issue_slot];
  assign issue_token    = token_q[issue_slot];
  assign issue_data_one = data_one_q[issue_slot];
  assign issue_length   = length_q[issue_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_q <= 1'b0;
    end else if (issue_take & ~issue_slot[1]) begin
      prefer_q <= ~issue_slot[0];
    end
  end

  // --------------------------------------------------------------------------
  // Split tracker events
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] retiring;
  logic             report;
  logic [1:0]       report_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_retiring
    assign retiring[s] = (state_q[s] == SLOT_RETIRE) | (state_q[s] == SLOT_ANSWERED);
  end

  // Start events win the shared key, so a done event waits a cycle
  always_comb begin
    report_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (retiring[s]) begin
        report_slot = 2'(s);
      end
    end
  end

  logic [1:0]  report_type;
  logic [10:0] report_token;

  assign report       = (|retiring) & ~allocate;
  assign report_type  = type_q[report_slot];
  assign report_token = token_q[report_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_start    <= '0;
      split_done     <= '0;
      split_periodic <= 1'b0;
      split_key      <= 11'd0;
    end else begin
      split_start <= '0;
      split_done  <= '0;
      if (allocate) begin
        split_start[request_host] <= 1'b1;
        split_periodic            <= request_slot[1];
        split_key                 <= {request_type[1], request_token[6:0], request_token[9:7]};
      end else if (report) begin
        split_done[host_q[report_slot]] <= 1'b1;
        split_periodic                  <= report_slot[1];
        split_key                       <= {report_type[1], report_token[6:0], report_token[9:7]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  // A kept answer is given again to a complete split that repeats it, however late. It lives
  // until a start split supersedes it or takes its slot, or the slot is released.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic release_slot;
    logic allocated;
    logic taken;
    logic completed;
    logic answered;
    logic reported;
    logic superseded;
    logic overwritten;

    // Dropped, left behind by an owner change, or cleared by the host
    assign release_slot = drop_splits[host_q[s]] | (host_q[s] != owner) | flush_q[s];
    assign allocated    = allocate & (request_slot == 2'(s));
    assign taken        = issue_take & (issue_slot == 2'(s));
    assign completed    = complete_valid & (complete_slot == 2'(s));
    assign answered     = final_answer & (hit_slot == 2'(s));
    assign reported     = report & (report_slot == 2'(s));

    // A start split's data overwrites its slot even when the split is answered without it
    assign overwritten  = request_slot_valid & (request_slot == 2'(s)) & (request_kind != KIND_IN);
    assign superseded   = decide_q & ~request_complete & (endpoint_q[s] | overwritten);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[s]    <= SLOT_FREE;
        host_q[s]     <= 1'b0;
        type_q[s]     <= 2'd0;
        kind_q[s]     <= 2'd0;
        token_q[s]    <= 11'd0;
        data_one_q[s] <= 1'b0;
        length_q[s]   <= 7'd0;
        result_q[s]   <= 4'd0;
        link_crc_q[s] <= 1'b0;
        discard_q[s]  <= 1'b0;
      end else begin
        case (state_q[s])
          SLOT_FREE, SLOT_KEPT: begin
            if (allocated) begin
              state_q[s]    <= SLOT_QUEUED;
              host_q[s]     <= request_host;
              type_q[s]     <= request_type;
              kind_q[s]     <= request_kind;
              token_q[s]    <= request_token;
              data_one_q[s] <= request_data_one;
              length_q[s]   <= request_length;
              discard_q[s]  <= 1'b0;
            end else if (release_slot | superseded) begin
              state_q[s] <= SLOT_FREE;
            end
          end

          SLOT_QUEUED: begin
            if (taken) begin
              state_q[s]   <= SLOT_BUSY;
              discard_q[s] <= release_slot;
            end else if (release_slot) begin
              state_q[s] <= SLOT_RETIRE;
            end
          end

          SLOT_BUSY: begin
            if (completed) begin
              state_q[s]    <= (discard_q[s] | release_slot) ? SLOT_RETIRE : SLOT_DONE;
              result_q[s]   <= complete_result;
              length_q[s]   <= complete_length;
              link_crc_q[s] <= complete_link_crc;
            end else if (release_slot) begin
              discard_q[s] <= 1'b1;
            end
          end

          SLOT_DONE: begin
            if (release_slot) begin
              state_q[s] <= SLOT_RETIRE;
            end else if (answered) begin
              state_q[s] <= SLOT_ANSWERED;
            end
          end

          SLOT_ANSWERED: begin
            if (release_slot) begin
              state_q[s] <= SLOT_RETIRE;
            end else if (reported) begin
              state_q[s] <= SLOT_KEPT;
            end
          end

          default: begin
            if (reported) begin
              state_q[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  // A kept answer waits only for splits and releases, which open the gate themselves
  assign busy = (|(~free & ~kept)) | (|flush_q) | decide_q | (|split_start) | (|split_done);

endmodule
