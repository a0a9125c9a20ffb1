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

  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_QUEUED = 3'd1;
  localparam logic [2:0] SLOT_BUSY   = 3'd2;
  localparam logic [2:0] SLOT_DONE   = 3'd3;
  localparam logic [2:0] SLOT_RETIRE = 3'd4;

  localparam logic [1:0] TYPE_INTERRUPT = 2'b11;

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

  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign slot_free[s] = (state_q[s] == SLOT_FREE);
  end

  // --------------------------------------------------------------------------
  // Match of the split against the held slots
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] match_q;
  logic             decide_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign match[s] = ((state_q[s] == SLOT_QUEUED) | (state_q[s] == SLOT_BUSY) | (state_q[s] == SLOT_DONE))
                    & ~discard_q[s]
                    & (host_q[s] == request_host)
                    & (type_q[s] == request_type)
                    & (kind_q[s] == request_kind)
                    & (token_q[s] == request_token);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q  <= '0;
      decide_q <= 1'b0;
    end else begin
      match_q  <= match;
      decide_q <= request_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Decision, one cycle after the match
  // --------------------------------------------------------------------------

  logic       hit;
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
        allocate = ~hit & ~refuse_splits[request_host] & request_slot_valid;
      end else begin
        answer = 1'b1;
        if (hit) begin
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
      if (hit & (state_q[hit_slot] == SLOT_DONE)) begin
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
    assign retiring[s] = (state_q[s] == SLOT_RETIRE);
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

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic release_slot;
    logic allocated;
    logic taken;
    logic completed;
    logic answered;
    logic reported;

    // Dropped or left behind by an owner change
    assign release_slot = drop_splits[host_q[s]] | (host_q[s] != owner);
    assign allocated    = allocate & (request_slot == 2'(s));
    assign taken        = issue_take & (issue_slot == 2'(s));
    assign completed    = complete_valid & (complete_slot == 2'(s));
    assign answered     = final_answer & (hit_slot == 2'(s));
    assign reported     = report & (report_slot == 2'(s));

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
          SLOT_FREE: begin
            if (allocated) begin
              state_q[s]    <= SLOT_QUEUED;
              host_q[s]     <= request_host;
              type_q[s]     <= request_type;
              kind_q[s]     <= request_kind;
              token_q[s]    <= request_token;
              data_one_q[s] <= request_data_one;
              length_q[s]   <= request_length;
              discard_q[s]  <= 1'b0;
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
            if (answered | release_slot) begin
              state_q[s] <= SLOT_RETIRE;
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

  assign busy = (|(~slot_free)) | decide_q | (|split_start) | (|split_done);

endmodule
