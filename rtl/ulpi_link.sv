// ----------------------------------------------------------------------------
// ulpi_link.sv
// ULPI bus owner, transmit, register access and port control
// ----------------------------------------------------------------------------

module ulpi_link
  import hub_pkg::*;
#(
  parameter bit UPSTREAM   = 1'b0,
  parameter int COUNT_BITS = 5
) (
  input  logic                  pad_clk,
  input  logic                  clk,
  input  logic                  branch_clk,
  input  logic                  branch_enable,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Requests to the port's clock gate
  output logic                  busy,
  output logic                  wake,
  output logic                  status_active,

  // Pads
  input  logic [7:0]            ulpi_data_in,
  output logic [7:0]            ulpi_data_out,
  output logic                  ulpi_data_oe,
  input  logic                  ulpi_dir,
  input  logic                  ulpi_nxt,
  output logic                  ulpi_stp,

  // Pad input registers toward the framer
  output logic [7:0]            pad_data,
  output logic                  pad_dir,
  output logic                  pad_nxt,
  output logic                  pad_dir_last,
  output logic                  bus_synced,
  output logic                  register_cycle,
  output logic                  line_load,

  // Line status and answered PIDs from the framer
  input  logic [1:0]            line_state,
  input  logic                  host_disconnect,
  input  logic                  answer_owed,

  // TX FIFO read
  input  logic [COUNT_BITS-1:0] tx_count,
  input  logic [ENTRY_BITS-1:0] tx_head,
  input  logic [ENTRY_BITS-1:0] tx_next,
  input  logic                  tx_pending,
  output logic                  tx_pop,

  // Register access from the core, request synchronized. Registers that the
  // core reads keep their names through synthesis for the crossing list.
  input  logic                  core_request,
  input  logic                  core_write,
  input  logic [5:0]            core_address,
  input  logic [7:0]            core_wdata,
  (* keep *)
  output logic                  core_done,
  (* keep *)
  output logic [7:0]            core_rdata,

  // Port control, port reset synchronized
  input  logic                  port_reset,
  (* keep *)
  output logic                  ready,
  (* keep *)
  output logic                  connected,
  (* keep *)
  output logic [1:0]            speed_offset
);

  // --------------------------------------------------------------------------
  // PHY registers and values
  // --------------------------------------------------------------------------

  localparam logic [5:0] REG_FUNCTION_CONTROL = 6'h04;
  localparam logic [5:0] REG_OTG_CONTROL      = 6'h0A;
  localparam logic [5:0] REG_DEBUG            = 6'h15;

  localparam logic [7:0] FUNCTION_HIGH_SPEED  = 8'h40;
  localparam logic [7:0] FUNCTION_FULL_SPEED  = 8'h45;
  localparam logic [7:0] FUNCTION_LOW_SPEED   = 8'h46;
  localparam logic [7:0] FUNCTION_PORT_RESET  = 8'h50;
  localparam logic [7:0] OTG_HOST_PULLDOWNS   = 8'h06;

  localparam logic [7:0] TXCMD_TRANSMIT       = 8'h40;
  localparam logic [1:0] TXCMD_REG_WRITE      = 2'b10;
  localparam logic [1:0] TXCMD_REG_READ       = 2'b11;

  localparam logic [1:0] LINE_SE0             = 2'b00;
  localparam logic [1:0] LINE_K               = 2'b10;

  localparam int         CHIRP_BYTES          = 12;
  localparam int         QUIET_CYCLES         = 127;

  // --------------------------------------------------------------------------
  // Pad input registers
  // --------------------------------------------------------------------------

  // DIR and NXT are registered on the free clock, because the gate requests below come from them
  always_ff @(posedge pad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_nxt <= 1'b0;
    end else begin
      pad_nxt <= ulpi_nxt;
    end
  end

  // The DIR register has no reset. It keeps the last cycle's DIR through a reset, so that the
  // abort driven in reset never starts in the turnaround cycle after DIR falls.
  always_ff @(posedge pad_clk) begin
    pad_dir <= ulpi_dir;
  end

  // Receive data is clocked only after a cycle with DIR high. The cycle after DIR rises is a
  // turnaround, so the first byte the register misses carries no data.
  logic data_gated_clk;

  clock_gate u_data_gate (
    .clk       (branch_clk),
    .enable    ((pad_dir | ~rst_n) & branch_enable),
    .scan_en   (scan_en),
    .gated_clk (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= 8'h00;
    end else begin
      pad_data <= ulpi_data_in;
    end
  end

  // A reset can end in the middle of a receive, so the bus counts only after DIR has been seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_dir_last <= 1'b0;
      bus_synced   <= 1'b0;
    end else begin
      pad_dir_last <= pad_dir;
      bus_synced   <= bus_synced | ~ulpi_dir;
    end
  end

  // --------------------------------------------------------------------------
  // Link states
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_HOLD,
    S_IDLE,
    S_REG_COMMAND,
    S_REG_DATA,
    S_REG_STOP,
    S_REG_TURN,
    S_REG_READ,
    S_TX_COMMAND,
    S_TX_DATA,
    S_TX_CRC_LOW,
    S_TX_CRC_HIGH,
    S_TX_STOP,
    S_TX_FLUSH,
    S_CHIRP_COMMAND,
    S_CHIRP_DATA,
    S_CHIRP_STOP
  } link_state_t;

  typedef enum logic [1:0] {
    ACCESS_CORE,
    ACCESS_STARTUP,
    ACCESS_RESET_ENTER,
    ACCESS_RESET_LEAVE
  } access_kind_t;

  link_state_t  state;
  access_kind_t access_kind;
  logic         hold_count;
  logic         drive;
  logic         stp;
  logic [7:0]   data_out;
  logic         access_write;
  logic [7:0]   access_data;
  logic         flush;
  logic [3:0]   chirp_count;
  logic [1:0]   startup_step;
  logic         reset_enter_pending;
  logic         reset_leave_pending;
  logic         chirp_pending;
  logic         chirp_seen;
  logic         port_reset_last;
  logic [15:0]  tx_crc;
  logic [1:0]   speed;

  // --------------------------------------------------------------------------
  // Pending work
  // --------------------------------------------------------------------------

  logic         startup_done;
  logic         internal_request;
  logic         internal_write;
  access_kind_t internal_kind;
  logic [5:0]   internal_address;
  logic [7:0]   internal_data;
  logic         tx_empty;
  logic         tx_has_next;
  logic         tx_startable;
  logic         tx_discard;
  logic [7:0]   leave_function;

  assign startup_done = UPSTREAM ? (startup_step == 2'd1) : (startup_step == 2'd3);

  always_comb begin
    if (speed == SPEED_HIGH) begin
      leave_function = FUNCTION_HIGH_SPEED;
    end else if (speed == SPEED_LOW) begin
      leave_function = FUNCTION_LOW_SPEED;
    end else begin
      leave_function = FUNCTION_FULL_SPEED;
    end
  end

  // Start-up accesses first, then the port reset writes in the order they arose. A downstream
  // PHY sends an RXCMD only when LineState changes, so the start-up ends by reading LineState
  // from the Debug register, or a device that stayed attached through a reset would never be seen.
  always_comb begin
    internal_request = 1'b1;
    internal_write   = 1'b1;
    internal_kind    = ACCESS_STARTUP;
    internal_address = REG_FUNCTION_CONTROL;
    internal_data    = FUNCTION_HIGH_SPEED;
    if (!startup_done) begin
      if (!UPSTREAM && startup_step == 2'd0) begin
        internal_address = REG_OTG_CONTROL;
        internal_data    = OTG_HOST_PULLDOWNS;
      end else if (!UPSTREAM && startup_step == 2'd1) begin
        internal_data    = FUNCTION_FULL_SPEED;
      end else if (!UPSTREAM) begin
        internal_write   = 1'b0;
        internal_address = REG_DEBUG;
      end
    end else if (reset_enter_pending) begin
      internal_kind    = ACCESS_RESET_ENTER;
      internal_data    = FUNCTION_PORT_RESET;
    end else if (reset_leave_pending) begin
      internal_kind    = ACCESS_RESET_LEAVE;
      internal_data    = leave_function;
    end else begin
      internal_request = 1'b0;
    end
  end

  // A packet starts once its PID and two more entries are held, or its end is
  assign tx_empty     = tx_count == '0;
  assign tx_has_next  = tx_count >= COUNT_BITS'(2);
  assign tx_startable = (tx_head[9:8] == TAG_FIRST) &
                        ((tx_count >= COUNT_BITS'(3)) | (tx_has_next & (tx_next[9:8] == TAG_END)));
  assign tx_discard   = ~tx_empty & (tx_head[9:8] != TAG_FIRST);

  // --------------------------------------------------------------------------
  // Transmit CRC16
  // --------------------------------------------------------------------------

  logic        tx_active;
  logic        tx_gate;
  logic        tx_gated_clk;
  logic [15:0] tx_crc_next;

  assign tx_active   = (state == S_TX_COMMAND) | (state == S_TX_DATA) | (state == S_TX_CRC_LOW) |
                       (state == S_TX_CRC_HIGH) | (state == S_TX_STOP) | (state == S_TX_FLUSH);
  assign tx_gate     = ~tx_empty | tx_active;
  assign tx_crc_next = crc16_byte(tx_crc, data_out);

  clock_gate u_tx_gate (
    .clk       (branch_clk),
    .enable    ((tx_gate | ~rst_n) & branch_enable),
    .scan_en   (scan_en),
    .gated_clk (tx_gated_clk)
  );

  // --------------------------------------------------------------------------
  // Start limit of a high-speed packet
  // --------------------------------------------------------------------------

  // The repeat latency bound leaves one ULPI cycle at the pads, so a high-speed packet may start
  // at most one cycle after it became startable. A packet held longer, by DIR, a register access
  // or the chirp, and a packet whose TXCMD DIR has cut, are dropped whole rather than sent late.
  logic start_limit;
  logic start_blocked;
  logic start_held;
  logic start_held_last;
  logic start_late;
  logic start_drop;

  assign start_limit   = speed == SPEED_HIGH;
  assign start_blocked = ulpi_dir | internal_request | (~UPSTREAM & chirp_pending);
  assign start_held    = start_limit & tx_startable & ((state == S_IDLE) ? start_blocked : ~tx_active);
  assign start_drop    = start_late | (start_held & start_held_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held_last <= 1'b0;
      start_late      <= 1'b0;
    end else begin
      start_held_last <= start_held;
      start_late      <= start_drop & (state != S_IDLE);
    end
  end

  // --------------------------------------------------------------------------
  // Quiet bus for core register accesses
  // --------------------------------------------------------------------------

  // An answer may be owed from the PID of a received IN, PING or data packet until a transmit has
  // ended. A core register access starts only outside that window, or after QUIET_CYCLES of
  // waiting, so that a PHY slow to raise NXT never holds an answer behind its TXCMD. Any other
  // packet asks for no answer, and its DIR aborts a register TXCMD that still waits for NXT.
  logic [6:0] quiet_count;
  logic       bus_quiet;
  logic       access_waiting;

  assign access_waiting = core_request & ~core_done;
  assign bus_quiet      = quiet_count == 7'(QUIET_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 7'(QUIET_CYCLES);
    end else if (answer_owed) begin
      quiet_count <= 7'd0;
    end else if (state == S_TX_STOP) begin
      quiet_count <= 7'(QUIET_CYCLES);
    end else if (access_waiting && !bus_quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  always_ff @(posedge tx_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_crc <= 16'hFFFF;
    end else if (ulpi_nxt & ~ulpi_dir) begin
      if (state == S_TX_COMMAND) begin
        tx_crc <= 16'hFFFF;
      end else if (state == S_TX_DATA) begin
        tx_crc <= tx_crc_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bus state machine
  // --------------------------------------------------------------------------

  // NXT and DIR come straight from the pads here, because ULPI gives the link no cycle to react
  always_comb begin
    tx_pop = 1'b0;
    case (state)
      S_IDLE:        tx_pop = tx_discard;
      S_TX_COMMAND:  tx_pop = ulpi_nxt & ~ulpi_dir;
      S_TX_DATA:     tx_pop = ulpi_nxt & ~ulpi_dir;
      S_TX_STOP:     tx_pop = ~flush;
      S_TX_FLUSH:    tx_pop = ~tx_empty;
      default:       tx_pop = 1'b0;
    endcase
  end

  logic access_done;
  logic tx_next_end;

  assign tx_next_end = tx_next[9:8] != TAG_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_HOLD;
      access_kind    <= ACCESS_CORE;
      hold_count     <= 1'b0;
      drive          <= 1'b0;
      stp            <= 1'b1;
      data_out       <= 8'hFF;
      access_write   <= 1'b0;
      access_data    <= 8'h00;
      flush          <= 1'b0;
      chirp_count    <= 4'd0;
      core_rdata     <= 8'h00;
      register_cycle <= 1'b0;
      line_load      <= 1'b0;
    end else begin
      register_cycle <= (state == S_REG_TURN) | (state == S_REG_READ);
      line_load      <= (state == S_REG_READ) & (access_kind == ACCESS_STARTUP);

      case (state)

        // STP held after reset
        S_HOLD: begin
          hold_count <= 1'b1;
          if (hold_count) begin
            stp   <= 1'b0;
            state <= S_IDLE;
          end
        end

        // Choice of the next bus transfer
        S_IDLE: begin
          if (start_drop) begin
            state <= S_TX_FLUSH;
          end else if (!ulpi_dir) begin
            if (internal_request) begin
              access_kind    <= internal_kind;
              access_write   <= internal_write;
              access_data    <= internal_data;
              data_out       <= {internal_write ? TXCMD_REG_WRITE : TXCMD_REG_READ, internal_address};
              drive          <= 1'b1;
              state          <= S_REG_COMMAND;
            end else if (chirp_pending) begin
              data_out       <= TXCMD_TRANSMIT;
              drive          <= 1'b1;
              state          <= S_CHIRP_COMMAND;
            end else if (tx_startable) begin
              data_out       <= TXCMD_TRANSMIT | {4'h0, tx_head[3:0]};
              drive          <= 1'b1;
              state          <= S_TX_COMMAND;
            end else if (access_waiting & tx_empty & bus_quiet) begin
              access_kind    <= ACCESS_CORE;
              access_write   <= core_write;
              access_data    <= core_wdata;
              data_out       <= {core_write ? TXCMD_REG_WRITE : TXCMD_REG_READ, core_address};
              drive          <= 1'b1;
              state          <= S_REG_COMMAND;
            end
          end
        end

        // Register access
        S_REG_COMMAND: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_IDLE;
          end else if (ulpi_nxt) begin
            if (access_write) begin
              data_out <= access_data;
              state    <= S_REG_DATA;
            end else begin
              drive    <= 1'b0;
              data_out <= 8'h00;
              state    <= S_REG_TURN;
            end
          end
        end

        S_REG_DATA: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_IDLE;
          end else if (ulpi_nxt) begin
            stp      <= 1'b1;
            data_out <= 8'h00;
            state    <= S_REG_STOP;
          end
        end

        S_REG_STOP: begin
          stp   <= 1'b0;
          drive <= 1'b0;
          state <= S_IDLE;
        end

        S_REG_TURN: begin
          if (ulpi_dir) begin
            state <= S_REG_READ;
          end
        end

        S_REG_READ: begin
          core_rdata <= ulpi_data_in;
          state      <= S_IDLE;
        end

        // Packet from the TX FIFO
        S_TX_COMMAND: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= start_limit ? S_TX_FLUSH : S_IDLE;
          end else if (ulpi_nxt) begin
            if (!tx_next_end) begin
              data_out <= tx_next[7:0];
              state    <= S_TX_DATA;
            end else if (tx_next[END_TX_ABORT]) begin
              stp      <= 1'b1;
              data_out <= 8'hFF;
              state    <= S_TX_STOP;
            end else if (tx_next[END_TX_CRC16]) begin
              data_out <= 8'h00;
              state    <= S_TX_CRC_LOW;
            end else begin
              stp      <= 1'b1;
              data_out <= 8'h00;
              state    <= S_TX_STOP;
            end
          end
        end

        S_TX_DATA: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_TX_FLUSH;
          end else if (ulpi_nxt) begin
            if (!tx_has_next) begin
              stp      <= 1'b1;
              data_out <= 8'hFF;
              flush    <= 1'b1;
              state    <= S_TX_STOP;
            end else if (!tx_next_end) begin
              data_out <= tx_next[7:0];
            end else if (tx_next[END_TX_ABORT]) begin
              stp      <= 1'b1;
              data_out <= 8'hFF;
              state    <= S_TX_STOP;
            end else if (tx_next[END_TX_CRC16]) begin
              data_out <= ~tx_crc_next[7:0];
              state    <= S_TX_CRC_LOW;
            end else begin
              stp      <= 1'b1;
              data_out <= 8'h00;
              state    <= S_TX_STOP;
            end
          end
        end

        S_TX_CRC_LOW: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_TX_FLUSH;
          end else if (ulpi_nxt) begin
            data_out <= ~tx_crc[15:8];
            state    <= S_TX_CRC_HIGH;
          end
        end

        S_TX_CRC_HIGH: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_TX_FLUSH;
          end else if (ulpi_nxt) begin
            stp      <= 1'b1;
            data_out <= 8'h00;
            state    <= S_TX_STOP;
          end
        end

        S_TX_STOP: begin
          stp      <= 1'b0;
          drive    <= 1'b0;
          data_out <= 8'h00;
          flush    <= 1'b0;
          if (flush) begin
            state <= S_TX_FLUSH;
          end else begin
            state <= S_IDLE;
          end
        end

        // Rest of an aborted packet
        S_TX_FLUSH: begin
          if (!tx_empty && tx_head[9:8] == TAG_END) begin
            state <= S_IDLE;
          end
        end

        // Hub chirp, alternating 00 and FF
        S_CHIRP_COMMAND: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_IDLE;
          end else if (ulpi_nxt) begin
            chirp_count <= 4'd0;
            data_out    <= 8'h00;
            state       <= S_CHIRP_DATA;
          end
        end

        S_CHIRP_DATA: begin
          if (ulpi_dir) begin
            drive    <= 1'b0;
            data_out <= 8'h00;
            state    <= S_IDLE;
          end else if (ulpi_nxt) begin
            chirp_count <= chirp_count + 1'b1;
            if (chirp_count == 4'(CHIRP_BYTES - 1)) begin
              stp      <= 1'b1;
              data_out <= 8'h00;
              state    <= S_CHIRP_STOP;
            end else begin
              data_out <= ~data_out;
            end
          end
        end

        S_CHIRP_STOP: begin
          stp   <= 1'b0;
          drive <= 1'b0;
          state <= S_IDLE;
        end
      endcase
    end
  end

  // The link owns the bus while DIR is low, except in the turnaround cycle
  // after DIR falls, and drives 00 between transfers as ULPI requires. The
  // data pads are released in the cycle DIR rises, before the state machine
  // sees it. DIR was low in the last cycle when its pad register is low
  // and the bus has been seen low since reset. In reset and in the hold
  // after it, STP is high over data 0xFF, which aborts a packet in progress.
  assign ulpi_data_out = data_out & {8{drive | stp}};
  assign ulpi_data_oe  = (drive | (~pad_dir & (bus_synced | stp))) & ~ulpi_dir;
  assign ulpi_stp      = stp;

  // --------------------------------------------------------------------------
  // Access completion
  // --------------------------------------------------------------------------

  assign access_done = (state == S_REG_STOP) | (state == S_REG_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done           <= 1'b0;
      startup_step        <= 2'd0;
      reset_enter_pending <= 1'b0;
      reset_leave_pending <= 1'b0;
      port_reset_last     <= 1'b0;
    end else begin
      if (!core_request) begin
        core_done <= 1'b0;
      end

      if (access_done) begin
        case (access_kind)
          ACCESS_CORE:        core_done           <= 1'b1;
          ACCESS_STARTUP:     startup_step        <= startup_step + 1'b1;
          ACCESS_RESET_ENTER: reset_enter_pending <= 1'b0;
          ACCESS_RESET_LEAVE: reset_leave_pending <= 1'b0;
        endcase
      end

      // Port reset edges, downstream only
      if (!UPSTREAM) begin
        port_reset_last <= port_reset;
        if (port_reset & ~port_reset_last) begin
          reset_enter_pending <= 1'b1;
        end
        if (~port_reset & port_reset_last) begin
          reset_leave_pending <= 1'b1;
        end
      end
    end
  end

  // Ready leaves through a register, so that the core's synchronizer sees one
  // flop and not the decode of the start-up step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= startup_done;
    end
  end

  // --------------------------------------------------------------------------
  // Connect, speed and chirp, downstream only
  // --------------------------------------------------------------------------

  // Speed is held as its difference from the reset value, so that every bit resets to 0 and
  // its register keeps its name through synthesis
  localparam logic [1:0] SPEED_RESET = UPSTREAM ? SPEED_HIGH : SPEED_FULL;

  logic       in_reset;
  logic       in_reset_last;
  logic [1:0] line_state_last;
  logic [6:0] line_count;
  logic       line_held;
  logic       line_stable_64;
  logic       line_stable_128;
  logic       device_chirp;
  logic       attach_now;
  logic       detach_now;
  logic [1:0] connect_speed;

  assign speed           = speed_offset ^ SPEED_RESET;
  assign in_reset        = port_reset | reset_leave_pending;

  // The count belongs to the last cycle's line state, so a state that has just changed is
  // not yet held. A low-speed EOP is 80 cycles of SE0, so a disconnect takes 128.
  assign line_held       = line_state == line_state_last;
  assign line_stable_64  = line_held & (line_count >= 7'd63);
  assign line_stable_128 = line_held & (line_count == 7'd127);
  assign device_chirp    = (line_state == LINE_K) & line_held & (line_count >= 7'd31);

  // The line count still holds the reset's SE0 in the first cycle after
  // the reset, so detach waits until it has restarted
  assign attach_now = ~in_reset & ~in_reset_last & ~connected & (line_state != LINE_SE0) & line_stable_64;
  assign detach_now = ~in_reset & ~in_reset_last & connected &
                      (((speed == SPEED_HIGH) & host_disconnect) |
                       ((speed != SPEED_HIGH) & (line_state == LINE_SE0) & line_stable_128));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset_last   <= 1'b0;
      line_state_last <= LINE_SE0;
      line_count      <= 7'd0;
      connected       <= 1'b0;
      connect_speed   <= SPEED_FULL;
      speed_offset    <= 2'b00;
      chirp_pending   <= 1'b0;
      chirp_seen      <= 1'b0;
    end else if (!UPSTREAM) begin
      in_reset_last   <= in_reset;
      line_state_last <= line_state;

      // Consecutive cycles of one line state. The count waits at zero until the write of 0x50
      // has driven the reset's SE0, since until then a low-speed device's idle K is on the line.
      if (line_state != line_state_last || in_reset != in_reset_last || reset_enter_pending) begin
        line_count <= 7'd0;
      end else if (line_count != 7'd127) begin
        line_count <= line_count + 1'b1;
      end

      // Attach and detach
      if (attach_now) begin
        connected     <= 1'b1;
        connect_speed <= (line_state == LINE_K) ? SPEED_LOW : SPEED_FULL;
        speed_offset  <= ((line_state == LINE_K) ? SPEED_LOW : SPEED_FULL) ^ SPEED_RESET;
      end

      if (detach_now) begin
        connected <= 1'b0;
      end

      // Device chirp K during port reset
      if (port_reset & ~port_reset_last) begin
        chirp_seen   <= 1'b0;
        speed_offset <= connect_speed ^ SPEED_RESET;
      end

      // In the reset's first cycle the line count still holds the idle K of a low-speed device
      if (port_reset && port_reset_last && !chirp_seen && !chirp_pending && device_chirp) begin
        chirp_pending <= 1'b1;
      end

      if (~port_reset & port_reset_last) begin
        chirp_pending <= 1'b0;
      end

      if (state == S_CHIRP_STOP) begin
        chirp_pending <= 1'b0;
        chirp_seen    <= 1'b1;
        speed_offset  <= SPEED_HIGH ^ SPEED_RESET;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate requests
  // --------------------------------------------------------------------------

  logic watch_busy;
  logic port_reset_edge;
  logic status_busy;
  logic status_busy_last;

  // The line count must run until it saturates, and attach and detach are
  // taken in the cycle after it does

  assign watch_busy      = ~UPSTREAM & (in_reset | in_reset_last | (line_count != 7'd127) | ~line_held |
                                        attach_now | detach_now);
  assign port_reset_edge = ~UPSTREAM & (port_reset ^ port_reset_last);
  assign status_busy     = ~ready | watch_busy | port_reset_edge;

  // Ready, connect and speed change only while status_busy is high. The
  // port's activity level holds for one more cycle through this register,
  // so that the core sees two cycles of activity after every change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy_last <= 1'b0;
    end else begin
      status_busy_last <= status_busy;
    end
  end

  assign status_active = status_busy | status_busy_last;

  // Inputs that the link acts on at the coming edge wake the gate, and its
  // own pending work keeps it busy. With both low, no register below the
  // gate has a next state other than its present one.
  assign wake = pad_dir | (core_request ^ core_done) | port_reset_edge;

  // The chirp flops are never loaded on an upstream port, and synthesis reads them as unknown
  // there, so their term is cut off by UPSTREAM or the gate would be tied open
  assign busy = (state != S_IDLE) | register_cycle | internal_request | (~UPSTREAM & chirp_pending) |
                ~bus_synced | pad_dir_last | tx_pending | status_busy | status_busy_last;

endmodule
