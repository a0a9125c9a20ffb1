// ----------------------------------------------------------------------------
// fujisawa_hub_tb.sv
// Self-checking chip testbench at the pads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fujisawa_hub_tb;

  import hub_model_pkg::*;

  // --------------------------------------------------------------------------
  // Chip pins
  // --------------------------------------------------------------------------

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:1] overcurrent_n;
  wire  [3:1] port_power;

  wire        ua_clk;
  wire  [7:0] ua_data;
  wire        ua_dir;
  wire        ua_nxt;
  wire        ua_stp;
  wire        ub_clk;
  wire  [7:0] ub_data;
  wire        ub_dir;
  wire        ub_nxt;
  wire        ub_stp;
  wire        d1_clk;
  wire  [7:0] d1_data;
  wire        d1_dir;
  wire        d1_nxt;
  wire        d1_stp;
  wire        d2_clk;
  wire  [7:0] d2_data;
  wire        d2_dir;
  wire        d2_nxt;
  wire        d2_stp;
  wire        d3_clk;
  wire  [7:0] d3_data;
  wire        d3_dir;
  wire        d3_nxt;
  wire        d3_stp;

  fujisawa_hub dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .overcurrent_n (overcurrent_n),
    .port_power    (port_power),
    .ulpi_ua_clk   (ua_clk),
    .ulpi_ua_data  (ua_data),
    .ulpi_ua_dir   (ua_dir),
    .ulpi_ua_nxt   (ua_nxt),
    .ulpi_ua_stp   (ua_stp),
    .ulpi_ub_clk   (ub_clk),
    .ulpi_ub_data  (ub_data),
    .ulpi_ub_dir   (ub_dir),
    .ulpi_ub_nxt   (ub_nxt),
    .ulpi_ub_stp   (ub_stp),
    .ulpi_d1_clk   (d1_clk),
    .ulpi_d1_data  (d1_data),
    .ulpi_d1_dir   (d1_dir),
    .ulpi_d1_nxt   (d1_nxt),
    .ulpi_d1_stp   (d1_stp),
    .ulpi_d2_clk   (d2_clk),
    .ulpi_d2_data  (d2_data),
    .ulpi_d2_dir   (d2_dir),
    .ulpi_d2_nxt   (d2_nxt),
    .ulpi_d2_stp   (d2_stp),
    .ulpi_d3_clk   (d3_clk),
    .ulpi_d3_data  (d3_data),
    .ulpi_d3_dir   (d3_dir),
    .ulpi_d3_nxt   (d3_nxt),
    .ulpi_d3_stp   (d3_stp)
  );

  // --------------------------------------------------------------------------
  // Hosts, devices and checks
  // --------------------------------------------------------------------------

  usb_host_model u_host_a (
    .ulpi_clk  (ua_clk),
    .ulpi_data (ua_data),
    .ulpi_dir  (ua_dir),
    .ulpi_nxt  (ua_nxt),
    .ulpi_stp  (ua_stp)
  );

  usb_host_model u_host_b (
    .ulpi_clk  (ub_clk),
    .ulpi_data (ub_data),
    .ulpi_dir  (ub_dir),
    .ulpi_nxt  (ub_nxt),
    .ulpi_stp  (ub_stp)
  );

  usb_device_model u_device1 (
    .ulpi_clk  (d1_clk),
    .ulpi_data (d1_data),
    .ulpi_dir  (d1_dir),
    .ulpi_nxt  (d1_nxt),
    .ulpi_stp  (d1_stp),
    .vbus      (port_power[1])
  );

  usb_device_model u_device2 (
    .ulpi_clk  (d2_clk),
    .ulpi_data (d2_data),
    .ulpi_dir  (d2_dir),
    .ulpi_nxt  (d2_nxt),
    .ulpi_stp  (d2_stp),
    .vbus      (port_power[2])
  );

  usb_device_model u_device3 (
    .ulpi_clk  (d3_clk),
    .ulpi_data (d3_data),
    .ulpi_dir  (d3_dir),
    .ulpi_nxt  (d3_nxt),
    .ulpi_stp  (d3_stp),
    .vbus      (port_power[3])
  );

  bench_checks u_checks ();

  answer_time_check u_answer_time (
    .ulpi_clk  ({d3_clk, d2_clk, d1_clk, ub_clk, ua_clk}),
    .ulpi_data ({d3_data, d2_data, d1_data, ub_data, ua_data}),
    .ulpi_dir  ({d3_dir, d2_dir, d1_dir, ub_dir, ua_dir}),
    .ulpi_nxt  ({d3_nxt, d2_nxt, d1_nxt, ub_nxt, ua_nxt}),
    .ulpi_stp  ({d3_stp, d2_stp, d1_stp, ub_stp, ua_stp})
  );

  // --------------------------------------------------------------------------
  // Core clock and reset
  // --------------------------------------------------------------------------

  real core_period = 8.696;
  bit  core_running = 1'b0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
    while (!core_running) #(1.0);
    forever begin
      #(core_period / 2.0) clk = 1'b1;
      #(core_period / 2.0) clk = 1'b0;
    end
  end

  // Core cycles to nanoseconds
  function automatic real cycles(input real count);
    return count * core_period;
  endfunction

  // --------------------------------------------------------------------------
  // Host dispatch
  // --------------------------------------------------------------------------

  localparam int RESULT_OK      = 0;
  localparam int RESULT_STALL   = 1;
  localparam int RESULT_TIMEOUT = 2;
  localparam int RESULT_ERROR   = 3;

  task automatic host_control(input int h, input int address, input bytes_t setup, input bytes_t out_data,
                              output int result, output bytes_t in_data);
    if (h == HOST_A) u_host_a.control(address, setup, out_data, result, in_data);
    else             u_host_b.control(address, setup, out_data, result, in_data);
  endtask

  task automatic host_out(input int h, input byte unsigned token_pid, input int address, input int endpoint,
                          input byte unsigned data_pid, input bytes_t payload,
                          output byte unsigned handshake_pid, output bit got);
    if (h == HOST_A) u_host_a.out_transaction(token_pid, address, endpoint, data_pid, payload, handshake_pid, got);
    else             u_host_b.out_transaction(token_pid, address, endpoint, data_pid, payload, handshake_pid, got);
  endtask

  task automatic host_in(input int h, input int address, input int endpoint, input bit acknowledge,
                         output bytes_t answer, output bit got);
    if (h == HOST_A) u_host_a.in_transaction(address, endpoint, acknowledge, answer, got);
    else             u_host_b.in_transaction(address, endpoint, acknowledge, answer, got);
  endtask

  task automatic host_split(input int h, input bit complete, input int port, input int endpoint_type,
                            input byte unsigned token_pid, input int address, input int endpoint,
                            input bit with_data, input bytes_t data, output bytes_t answer, output bit got);
    if (h == HOST_A) u_host_a.split_transaction(complete, hub_address[h], port + 1, endpoint_type, token_pid,
                                                address, endpoint, with_data, data, answer, got);
    else             u_host_b.split_transaction(complete, hub_address[h], port + 1, endpoint_type, token_pid,
                                                address, endpoint, with_data, data, answer, got);
  endtask

  function automatic string host_name(input int h);
    return h == HOST_A ? "host A" : "host B";
  endfunction

  // --------------------------------------------------------------------------
  // Device access by port
  // --------------------------------------------------------------------------

  function automatic int device_address(input int p);
    case (p)
      0:       return u_device1.address;
      1:       return u_device2.address;
      default: return u_device3.address;
    endcase
  endfunction

  function automatic int device_configuration(input int p);
    case (p)
      0:       return u_device1.configuration;
      1:       return u_device2.configuration;
      default: return u_device3.configuration;
    endcase
  endfunction

  function automatic bytes_t device_descriptor(input int p);
    case (p)
      0:       return u_device1.device_descriptor();
      1:       return u_device2.device_descriptor();
      default: return u_device3.device_descriptor();
    endcase
  endfunction

  function automatic bytes_t device_configuration_descriptor(input int p);
    case (p)
      0:       return u_device1.configuration_descriptor();
      1:       return u_device2.configuration_descriptor();
      default: return u_device3.configuration_descriptor();
    endcase
  endfunction

  function automatic int device_capability(input int p);
    case (p)
      0:       return u_device1.capability;
      1:       return u_device2.capability;
      default: return u_device3.capability;
    endcase
  endfunction

  function automatic int device_resets(input int p);
    case (p)
      0:       return u_device1.resets;
      1:       return u_device2.resets;
      default: return u_device3.resets;
    endcase
  endfunction

  function automatic int device_requests(input int p);
    case (p)
      0:       return u_device1.requests.size();
      1:       return u_device2.requests.size();
      default: return u_device3.requests.size();
    endcase
  endfunction

  function automatic bytes_t device_request(input int p, input int index);
    case (p)
      0:       return u_device1.requests[index];
      1:       return u_device2.requests[index];
      default: return u_device3.requests[index];
    endcase
  endfunction

  function automatic int device_bulk_out_count(input int p);
    case (p)
      0:       return u_device1.bulk_out.size();
      1:       return u_device2.bulk_out.size();
      default: return u_device3.bulk_out.size();
    endcase
  endfunction

  function automatic bytes_t device_bulk_out(input int p, input int index);
    case (p)
      0:       return u_device1.bulk_out[index];
      1:       return u_device2.bulk_out[index];
      default: return u_device3.bulk_out[index];
    endcase
  endfunction

  function automatic int device_bulk_in_sent(input int p);
    case (p)
      0:       return u_device1.bulk_in_sent;
      1:       return u_device2.bulk_in_sent;
      default: return u_device3.bulk_in_sent;
    endcase
  endfunction

  function automatic bytes_t device_bulk_in_payload(input int p, input int n);
    case (p)
      0:       return u_device1.bulk_in_payload(n);
      1:       return u_device2.bulk_in_payload(n);
      default: return u_device3.bulk_in_payload(n);
    endcase
  endfunction

  function automatic int device_interrupt_sent(input int p);
    case (p)
      0:       return u_device1.interrupt_sent;
      1:       return u_device2.interrupt_sent;
      default: return u_device3.interrupt_sent;
    endcase
  endfunction

  function automatic bytes_t device_interrupt_payload(input int p, input int n);
    case (p)
      0:       return u_device1.interrupt_payload(n);
      1:       return u_device2.interrupt_payload(n);
      default: return u_device3.interrupt_payload(n);
    endcase
  endfunction

  function automatic int device_duplicates(input int p);
    case (p)
      0:       return u_device1.duplicates;
      1:       return u_device2.duplicates;
      default: return u_device3.duplicates;
    endcase
  endfunction

  task automatic plug(input int p, input bit value);
    case (p)
      0:       u_device1.plugged = value;
      1:       u_device2.plugged = value;
      default: u_device3.plugged = value;
    endcase
  endtask

  // Delay from a packet's end to the device's answer, and IN tokens it leaves unanswered
  task automatic set_response_delay(input int p, input real delay);
    case (p)
      0:       u_device1.response_delay = delay;
      1:       u_device2.response_delay = delay;
      default: u_device3.response_delay = delay;
    endcase
  endtask

  task automatic leave_unanswered(input int p, input int count);
    case (p)
      0:       u_device1.in_unanswered = count;
      1:       u_device2.in_unanswered = count;
      default: u_device3.in_unanswered = count;
    endcase
  endtask

  // Packets the device's PHY has passed to the port
  function automatic int device_packets_sent(input int p);
    case (p)
      0:       return u_device1.u_phy.rx_sent;
      1:       return u_device2.u_phy.rx_sent;
      default: return u_device3.u_phy.rx_sent;
    endcase
  endfunction

  // PHY register as the bench's PHY model holds it, ULPI port k = ua, ub, d1, d2, d3
  function automatic byte unsigned phy_register(input int k, input int address);
    case (k)
      0:       return u_host_a.u_phy.register_read(address);
      1:       return u_host_b.u_phy.register_read(address);
      2:       return u_device1.u_phy.register_read(address);
      3:       return u_device2.u_phy.register_read(address);
      default: return u_device3.u_phy.register_read(address);
    endcase
  endfunction

  function automatic int phy_writes(input int k);
    case (k)
      0:       return u_host_a.u_phy.register_writes;
      1:       return u_host_b.u_phy.register_writes;
      2:       return u_device1.u_phy.register_writes;
      3:       return u_device2.u_phy.register_writes;
      default: return u_device3.u_phy.register_writes;
    endcase
  endfunction

  function automatic int phy_reads(input int k);
    case (k)
      0:       return u_host_a.u_phy.register_reads;
      1:       return u_host_b.u_phy.register_reads;
      2:       return u_device1.u_phy.register_reads;
      3:       return u_device2.u_phy.register_reads;
      default: return u_device3.u_phy.register_reads;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  function automatic bytes_t get_descriptor(input int kind, input int length);
    return setup_bytes(8'h80, REQ_GET_DESCRIPTOR, kind << 8, 0, length);
  endfunction

  function automatic bytes_t port_feature(input bit set, input int p, input int feature);
    return setup_bytes(8'h23, set ? REQ_SET_FEATURE : REQ_CLEAR_FEATURE, feature, p + 1, 0);
  endfunction

  function automatic bytes_t port_get_status(input int p);
    return setup_bytes(8'hA3, REQ_GET_STATUS, 0, p + 1, 4);
  endfunction

  function automatic bytes_t vendor_out(input byte unsigned request, input int value, input int index);
    return setup_bytes(8'h40, request, value, index, 0);
  endfunction

  function automatic bytes_t vendor_in(input byte unsigned request, input int value, input int index);
    return setup_bytes(8'hC0, request, value, index, 1);
  endfunction

  // A request to host h's hub, checked against the model; returns the result
  task automatic do_hub_request(input int h, input bytes_t setup, output int result, output bytes_t data);
    bytes_t expected;
    int     kind;
    kind = hub_answer(h, setup, expected);
    if ({setup[0], setup[1]} == {8'hC0, VENDOR_PHY_READ} && kind == ANSWER_DATA) begin
      expected = '{phy_register(setup[4], setup[2] & 8'h3F)};
    end
    host_control(h, hub_address[h], setup, nothing(), result, data);
    if (kind == ANSWER_STALL) begin
      u_checks.check(result == RESULT_STALL,
                     $sformatf("%s: hub request %s must STALL, result %0d", host_name(h), show(setup), result));
    end else begin
      u_checks.check(result == RESULT_OK,
                     $sformatf("%s: hub request %s failed, result %0d", host_name(h), show(setup), result));
      if (result == RESULT_OK) begin
        u_checks.check_bytes(data, expected, $sformatf("%s: answer to %s", host_name(h), show(setup)));
        hub_request_done(h, setup);
      end
    end
  endtask

  task automatic hub(input int h, input bytes_t setup);
    int     result;
    bytes_t data;
    hub_request(h, setup, result, data);
  endtask

  task automatic check_port_status(input int h, input int p);
    hub(h, port_get_status(p));
  endtask

  // Poll GET_STATUS of port p deadline it reads after; every answer previous must read as the model
  task automatic do_wait_port_status(input int h, input int p, input logic [31:0] after, input real timeout,
                                  output real seen_at);
    logic [31:0] previous;
    logic [31:0] word;
    int          result;
    bytes_t      data;
    real         limit;
    limit   = $realtime + timeout;
    seen_at = -1.0;
    previous  = port_status(h, p);
    while ($realtime < limit) begin
      host_control(h, hub_address[h], port_get_status(p), nothing(), result, data);
      u_checks.check(result == RESULT_OK && data.size() == 4,
                     $sformatf("%s: GET_STATUS port %0d failed, result %0d", host_name(h), p + 1, result));
      if (result != RESULT_OK || data.size() != 4) return;
      word = {data[3], data[2], data[1], data[0]};
      if (word == after) begin
        seen_at = $realtime;
        return;
      end
      u_checks.check(word == previous, $sformatf("%s: port %0d status %08h, expected %08h or then %08h",
                                               host_name(h), p + 1, word, previous, after));
      if (word != previous) return;
      #(2000.0);
    end
    u_checks.fail($sformatf("%s: port %0d status never read %08h", host_name(h), p + 1, after));
  endtask

  // --------------------------------------------------------------------------
  // Status change endpoint
  // --------------------------------------------------------------------------

  byte unsigned status_toggle[2] = '{DATA0, DATA0};

  // Poll endpoint 1 deadline it reports a change of port p
  task automatic do_wait_change(input int h, input int p, input real timeout, output real seen_at);
    bytes_t answer;
    bit     got;
    real    limit;
    limit   = $realtime + timeout;
    seen_at = -1.0;
    while ($realtime < limit) begin
      host_in(h, hub_address[h], 1, 1'b1, answer, got);
      u_checks.check(got, $sformatf("%s: no answer from the status change endpoint", host_name(h)));
      if (!got) return;
      if (answer.size() == 1 && answer[0] == NAK) begin
        #(2000.0);
        continue;
      end
      u_checks.check(answer.size() == 4 && packet_good(answer) && answer[0] == status_toggle[h],
                     $sformatf("%s: status change answer %s, expected one byte in PID %02h", host_name(h),
                               show(answer), status_toggle[h]));
      if (answer.size() != 4) return;
      status_toggle[h] = status_toggle[h] == DATA0 ? DATA1 : DATA0;
      if (answer[1][p + 1]) begin
        u_checks.check_value(answer[1], change_bitmap(h), $sformatf("%s: status change bitmap", host_name(h)));
        seen_at = $realtime;
        return;
      end
      #(2000.0);
    end
    u_checks.fail($sformatf("%s: no change reported for port %0d", host_name(h), p + 1));
  endtask

  // --------------------------------------------------------------------------
  // Hub enumeration
  // --------------------------------------------------------------------------

  task automatic do_enumerate_hub(input int h, input int address, input int reset_microframes);
    bytes_t device;
    int     result;
    bytes_t data;

    hub(h, get_descriptor(1, 64));
    hub(h, setup_bytes(8'h00, REQ_SET_ADDRESS, address, 0, 0));
    u_checks.check_value(hub_address[h], address, $sformatf("%s: hub address", host_name(h)));
    hub(h, get_descriptor(1, 18));
    hub(h, get_descriptor(2, 9));
    hub(h, get_descriptor(2, 255));
    hub(h, setup_bytes(8'hA0, REQ_GET_DESCRIPTOR, 16'h2900, 0, 71));
    hub(h, setup_bytes(8'h80, REQ_GET_STATUS, 0, 0, 2));
    hub(h, get_descriptor(3, 255));
    hub(h, setup_bytes(8'h00, REQ_SET_CONFIGURATION, 1, 0, 0));
    hub(h, setup_bytes(8'h80, REQ_GET_CONFIGURATION, 0, 0, 1));
    hub(h, setup_bytes(8'hA0, REQ_GET_STATUS, 0, 0, 4));
    hub(h, vendor_out(VENDOR_SET_RESET_LENGTH, reset_microframes, 0));
  endtask

  task automatic do_power_ports(input int h);
    for (int p = 0; p < PORTS; p++) hub(h, port_feature(1'b1, p, FEATURE_PORT_POWER));
  endtask

  // --------------------------------------------------------------------------
  // Port reset and device enumeration
  // --------------------------------------------------------------------------

  function automatic logic [31:0] status_after_reset(input int h, input int p);
    logic [31:0] word;
    word = port_status(h, p);
    word[STATUS_RESET]            = 1'b0;
    word[STATUS_ENABLE]           = connected[p];
    word[16 + CHANGE_RESET]       = 1'b1;
    word[STATUS_HIGH_SPEED]       = speed[p] == SPEED_HIGH;
    word[STATUS_LOW_SPEED]        = speed[p] == SPEED_LOW;
    return word;
  endfunction

  // Port reset requests made ahead of the enumeration, with what the reset is checked against
  real reset_requested[PORTS]     = '{-1.0, -1.0, -1.0};
  int  resets_at_request[PORTS]   = '{0, 0, 0};
  bit  emulated_at_request[PORTS] = '{1'b0, 1'b0, 1'b0};

  // Status read that first showed the end of each port's last reset
  real reset_finished[PORTS]      = '{-1.0, -1.0, -1.0};
  real reset_asked[PORTS]         = '{-1.0, -1.0, -1.0};

  // Release of rst_n, from which a silent host's timer counts its microframes
  real core_release_time = 0.0;

  // No SOF of host h since the last release of rst_n
  function automatic bit host_silent(input int h);
    if (h == HOST_A) return u_host_a.sof_times.size() == 0 || u_host_a.sof_times[$] < core_release_time;
    else             return u_host_b.sof_times.size() == 0 || u_host_b.sof_times[$] < core_release_time;
  endfunction

  // First wrap of a silent host's timer after a time
  function automatic real silent_tick_after(input real after_time);
    real tick;
    tick = core_release_time + cycles(MICROFRAME_CYCLES);
    while (tick <= after_time) tick += cycles(MICROFRAME_CYCLES);
    return tick;
  endfunction

  // Host h's timer boundaries from one time to another are 125 us apart: no SOF in that time
  // follows a silence of the host or is its first since the release of rst_n
  function automatic bit boundaries_regular(input int h, input real from_time, input real to_time);
    real previous;
    previous = core_release_time;
    if (h == HOST_A) begin
      foreach (u_host_a.sof_times[i]) begin
        if (u_host_a.sof_times[i] > from_time && u_host_a.sof_times[i] < to_time
            && (previous == core_release_time || u_host_a.sof_times[i] - previous > 126000.0)) return 1'b0;
        if (u_host_a.sof_times[i] > core_release_time) previous = u_host_a.sof_times[i];
      end
    end else begin
      foreach (u_host_b.sof_times[i]) begin
        if (u_host_b.sof_times[i] > from_time && u_host_b.sof_times[i] < to_time
            && (previous == core_release_time || u_host_b.sof_times[i] - previous > 126000.0)) return 1'b0;
        if (u_host_b.sof_times[i] > core_release_time) previous = u_host_b.sof_times[i];
      end
    end
    return 1'b1;
  endfunction

  task automatic request_reset(input int h, input int p);
    resets_at_request[p]   = device_resets(p);
    emulated_at_request[p] = emulating[p];
    reset_asked[p]         = $realtime;
    hub(h, port_feature(1'b1, p, FEATURE_PORT_RESET));
    reset_requested[p] = $realtime;
  endtask

  task automatic reset_port(input int h, input int p);
    real started;
    real finished;
    real length_ns;
    real ending;
    real polled_from;
    int  resets_before;
    bit  emulated;
    bit  regular;
    if (reset_requested[p] < 0.0) request_reset(h, p);
    resets_before      = resets_at_request[p];
    emulated           = emulated_at_request[p];
    started            = reset_requested[p];
    reset_requested[p] = -1.0;
    polled_from        = $realtime;
    wait_port_status(h, p, status_after_reset(h, p), 12.0e6, finished);
    if (finished < 0) return;
    reset_finished[p] = finished;
    model_reset_done(h, p);

    // Length from the request to the status read. The reset ends at the boundary after the request
    // and the programmed count of boundaries after that, so it lasts from the length to one
    // microframe more, plus the polling step. A SOF after a silence restarts the timer at a new
    // phase and shortens one microframe, so the lower bound is kept only for a reset whose
    // boundaries are 125 us apart.
    length_ns = reset_length[h] * 125000.0;
    regular   = boundaries_regular(h, started - 2000.0, finished);
    u_checks.judge(finished - started > (regular ? length_ns - 2000.0 : length_ns - 126000.0)
                   && finished - started < length_ns + 130000.0,
                   $sformatf("%s: port %0d reset took %0.0f ns for %0d microframes, bounds %0.0f to %0.0f ns",
                             host_name(h), p + 1, finished - started, reset_length[h],
                             regular ? length_ns - 2000.0 : length_ns - 126000.0, length_ns + 130000.0));

    // A silent host's reset ends at a wrap of its timer, one more than its length after the request.
    // The check is left out when a wrap falls inside the request's own transfer, and when the
    // polls started after the end.
    ending = silent_tick_after(started) + reset_length[h] * cycles(MICROFRAME_CYCLES);
    if (host_silent(h) && silent_tick_after(reset_asked[p]) > started && polled_from < ending) begin
      u_checks.note($sformatf("port %0d reset of silent %s seen over at %0.0f ns, timer wrap at %0.0f ns", p + 1,
                              host_name(h), finished, ending));
      u_checks.check(finished > ending && finished < ending + 10000.0,
                     $sformatf("%s: port %0d reset seen over at %0.0f ns, its timer ends it at %0.0f ns",
                               host_name(h), p + 1, finished, ending));
    end
    if (emulated) begin
      u_checks.check_value(device_resets(p), resets_before,
                           $sformatf("port %0d: an emulated reset reached the device", p + 1));
    end else begin
      u_checks.check_value(device_resets(p), resets_before + 1,
                           $sformatf("port %0d: a real reset must reach the device once", p + 1));
    end
    hub(h, port_feature(1'b0, p, FEATURE_C_PORT_RESET));
    check_port_status(h, p);
  endtask

  // Host-side data toggles per host, address and endpoint
  byte unsigned host_out_toggle[2][128][16];
  byte unsigned host_in_toggle[2][128][16];

  function automatic void host_toggles_reset(input int h, input int address);
    for (int e = 0; e < 16; e++) begin
      host_out_toggle[h][address][e] = DATA0;
      host_in_toggle[h][address][e]  = DATA0;
    end
  endfunction

  // A control transfer to the device on port p, direct at high speed or through splits
  task automatic device_control(input int h, input int p, input int address, input bytes_t setup,
                                output int result, output bytes_t data);
    if (speed[p] == SPEED_HIGH) host_control(h, address, setup, nothing(), result, data);
    else split_control(h, p, address, setup, result, data);
  endtask

  // Ports whose enumeration also reads string 2 in language 0x0409, which the cache keeps
  bit string_read[PORTS] = '{1'b0, 1'b0, 1'b0};

  task automatic do_enumerate_device(input int h, input int p, input int address);
    int     result;
    bytes_t data;
    int     requests_before;
    bit     cached;

    reset_port(h, p);
    cached          = emulating[p];
    requests_before = device_requests(p);

    device_control(h, p, 0, get_descriptor(1, 64), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: GET_DESCRIPTOR of port %0d's device", host_name(h), p + 1));
    u_checks.check_bytes(data, device_descriptor(p), $sformatf("%s: device descriptor on port %0d", host_name(h), p + 1));

    device_control(h, p, 0, setup_bytes(8'h00, REQ_SET_ADDRESS, address, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: SET_ADDRESS %0d on port %0d", host_name(h), address, p + 1));
    model_set_address(p, address);
    if (!cached) begin
      u_checks.check_value(device_address(p), address, $sformatf("port %0d: device address", p + 1));
    end

    device_control(h, p, address, get_descriptor(2, 255), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: configuration descriptor on port %0d", host_name(h), p + 1));
    u_checks.check_bytes(data, device_configuration_descriptor(p),
                         $sformatf("%s: configuration descriptor on port %0d", host_name(h), p + 1));

    if (string_read[p]) begin
      device_control(h, p, address, setup_bytes(8'h80, REQ_GET_DESCRIPTOR, 16'h0302, 16'h0409, 255), result, data);
      u_checks.check_value(result, RESULT_OK, $sformatf("%s: string 2 on port %0d", host_name(h), p + 1));
      u_checks.check_bytes(data, device_string(p, 2), $sformatf("%s: string 2 on port %0d", host_name(h), p + 1));
    end

    // Answered requests never reach a device that is already enumerated
    if (cached) begin
      u_checks.check_value(device_requests(p), requests_before,
                           $sformatf("port %0d: cached requests reached the device", p + 1));
    end

    device_control(h, p, address, setup_bytes(8'h00, REQ_SET_CONFIGURATION, 1, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: SET_CONFIGURATION on port %0d", host_name(h), p + 1));
    model_set_configuration(p, 1);
    host_toggles_reset(h, address);
    u_checks.check_value(device_configuration(p), 1, $sformatf("port %0d: device configuration", p + 1));
    if (cached) begin
      // SET_CONFIGURATION must be forwarded, so that the device resets its toggles
      u_checks.check_value(device_requests(p), requests_before + 1,
                           $sformatf("port %0d: SET_CONFIGURATION must reach the device once", p + 1));
    end
  endtask

  // Attach a device and see the owner's hub report it
  task automatic do_attach_device(input int p);
    real seen;
    int  h;
    h = owner[p];
    plug(p, 1'b1);
    model_connect(p, device_capability(p));
    wait_change(h, p, 60000.0, seen);
    check_port_status(h, p);
    hub(h, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    check_port_status(h, p);
  endtask

  // --------------------------------------------------------------------------
  // Split control transfers
  // --------------------------------------------------------------------------

  task automatic split_stage(input int h, input int p, input int endpoint_type, input byte unsigned token_pid,
                             input int address, input int endpoint, input bit with_data, input bytes_t data,
                             output bytes_t answer, output int result);
    if (h == HOST_A) u_host_a.split_stage(hub_address[h], p + 1, endpoint_type, token_pid, address, endpoint,
                                          with_data, data, answer, result);
    else             u_host_b.split_stage(hub_address[h], p + 1, endpoint_type, token_pid, address, endpoint,
                                          with_data, data, answer, result);
  endtask

  task automatic split_control(input int h, input int p, input int address, input bytes_t setup,
                               output int result, output bytes_t data);
    if (h == HOST_A) u_host_a.split_control(hub_address[h], p + 1, address, setup, result, data);
    else             u_host_b.split_control(hub_address[h], p + 1, address, setup, result, data);
  endtask

  // --------------------------------------------------------------------------
  // Bulk and interrupt transfers
  // --------------------------------------------------------------------------

  // After a reset window a host and its device may disagree on one toggle, as after a lost handshake
  bit in_resync[2]  = '{1'b0, 1'b0};
  bit out_resync[2] = '{1'b0, 1'b0};

  // Bulk OUT of one packet, checked at the device
  task automatic do_bulk_out(input int h, input int p, input int address, input bytes_t payload);
    byte unsigned handshake_pid;
    bit           got;
    int           previous;
    int           attempt;
    previous  = device_bulk_out_count(p);
    attempt = 0;
    do begin
      host_out(h, OUT, address, 1, host_out_toggle[h][address][1], payload, handshake_pid, got);
      attempt++;
    end while (got && handshake_pid == NAK && attempt < 20);
    u_checks.check(got && handshake_pid == ACK,
                   $sformatf("%s: bulk OUT to %0d on port %0d answered %02h", host_name(h), address, p + 1, handshake_pid));
    if (got && handshake_pid == ACK) begin
      host_out_toggle[h][address][1] = host_out_toggle[h][address][1] == DATA0 ? DATA1 : DATA0;
      u_checks.check_value(device_bulk_out_count(p), previous + 1,
                           $sformatf("port %0d: bulk OUT payloads taken by the device", p + 1));
      if (device_bulk_out_count(p) == previous + 1) begin
        u_checks.check_bytes(device_bulk_out(p, previous), payload, $sformatf("port %0d: bulk OUT payload", p + 1));
      end
    end
  endtask

  // Bulk IN of one packet, checked against the device's serial
  task automatic do_bulk_in(input int h, input int p, input int address);
    bytes_t answer;
    bit     got;
    int     serial;
    serial = device_bulk_in_sent(p);
    host_in(h, address, 2, 1'b1, answer, got);
    u_checks.check(got, $sformatf("%s: bulk IN from %0d on port %0d not answered", host_name(h), address, p + 1));
    if (!got) return;
    if (in_resync[h] && packet_good(answer) && answer[0] != host_in_toggle[h][address][2]) begin
      // A repeat of data whose ACK was lost: acknowledged and dropped, as USB asks
      in_resync[h] = 1'b0;
      u_checks.note($sformatf("%s: repeated bulk IN from port %0d dropped after the reset window", host_name(h), p + 1));
      #(300.0);
      return;
    end
    in_resync[h] = 1'b0;
    u_checks.check_value(answer[0], host_in_toggle[h][address][2],
                         $sformatf("%s: bulk IN toggle from port %0d", host_name(h), p + 1));
    u_checks.check(packet_good(answer), $sformatf("%s: bulk IN packet from port %0d is corrupted", host_name(h), p + 1));
    if (answer[0] == host_in_toggle[h][address][2] && packet_good(answer)) begin
      u_checks.check_bytes(payload_of(answer), device_bulk_in_payload(p, serial),
                           $sformatf("%s: bulk IN payload from port %0d", host_name(h), p + 1));
      host_in_toggle[h][address][2] = host_in_toggle[h][address][2] == DATA0 ? DATA1 : DATA0;
    end
    #(300.0);
    u_checks.check_value(device_bulk_in_sent(p), serial + 1,
                         $sformatf("port %0d: the host's ACK of bulk IN must reach the device", p + 1));
  endtask

  // --------------------------------------------------------------------------
  // Chip start-up
  // --------------------------------------------------------------------------

  // PHY clock offsets in ppm and phases in ns, ULPI ports ua, ub, d1, d2, d3
  real phy_ppm[5]   = '{ 150.0, -200.0, -250.0,  100.0, -50.0};
  real phy_phase[5] = '{   0.0,    5.3,   11.1,    2.7,   8.4};
  bit  phy_rise_on_grid = 1'b1;

  task automatic configure_phys();
    u_host_a.name       = "host A";
    u_host_a.host       = HOST_A;
    u_host_a.u_phy.name = "ulpi_ua";
    u_host_b.name       = "host B";
    u_host_b.host       = HOST_B;
    u_host_b.u_phy.name = "ulpi_ub";
    // A host's first SOF whose frame equals the hub timer's free-running frame keeps the timer's
    // microframe index until the host's next frame, so host A starts away from frame 0
    u_host_a.frame      = 200;
    u_host_b.frame      = 1000;
    u_host_b.sof_first  = 92500.0;
    u_device1.name       = "device 1";
    u_device1.identity   = 1;
    u_device1.u_phy.name = "ulpi_d1";
    u_device2.name       = "device 2";
    u_device2.identity   = 2;
    u_device2.u_phy.name = "ulpi_d2";
    u_device3.name       = "device 3";
    u_device3.identity   = 3;
    u_device3.u_phy.name = "ulpi_d3";

    u_host_a.u_phy.ppm      = phy_ppm[0];
    u_host_a.u_phy.phase_ns = phy_phase[0];
    u_host_b.u_phy.ppm      = phy_ppm[1];
    u_host_b.u_phy.phase_ns = phy_phase[1];
    u_device1.u_phy.ppm      = phy_ppm[2];
    u_device1.u_phy.phase_ns = phy_phase[2];
    u_device2.u_phy.ppm      = phy_ppm[3];
    u_device2.u_phy.phase_ns = phy_phase[3];
    u_device3.u_phy.ppm      = phy_ppm[4];
    u_device3.u_phy.phase_ns = phy_phase[4];
    u_host_a.u_phy.upstream = 1'b1;
    u_host_b.u_phy.upstream = 1'b1;
  endtask

  // PHY edges share the time steps of the core clock edges
  task automatic start_clocks();
    real step;
    step = real'(longint'(core_period * 500.0)) / 1000.0;
    u_host_a.u_phy.rise_on_grid    = phy_rise_on_grid;
    u_host_b.u_phy.rise_on_grid    = phy_rise_on_grid;
    u_device1.u_phy.rise_on_grid   = phy_rise_on_grid;
    u_device2.u_phy.rise_on_grid   = phy_rise_on_grid;
    u_device3.u_phy.rise_on_grid   = phy_rise_on_grid;
    u_host_a.u_phy.edge_grid_ns    = step;
    u_host_b.u_phy.edge_grid_ns    = step;
    u_device1.u_phy.edge_grid_ns   = step;
    u_device2.u_phy.edge_grid_ns   = step;
    u_device3.u_phy.edge_grid_ns   = step;
    u_host_a.u_phy.edge_origin_ns  = $realtime;
    u_host_b.u_phy.edge_origin_ns  = $realtime;
    u_device1.u_phy.edge_origin_ns = $realtime;
    u_device2.u_phy.edge_origin_ns = $realtime;
    u_device3.u_phy.edge_origin_ns = $realtime;
    u_host_a.u_phy.running  = 1'b1;
    u_host_b.u_phy.running  = 1'b1;
    u_device1.u_phy.running = 1'b1;
    u_device2.u_phy.running = 1'b1;
    u_device3.u_phy.running = 1'b1;
    core_running            = 1'b1;
  endtask

  // The start-up register writes of one link, checked in order
  task automatic check_startup(input int k, input int first_write, input real timeout);
    int  addresses[$];
    int  values[$];
    real limit;
    limit = $realtime + timeout;
    if (k < 2) begin
      addresses = '{6'h04};
      values    = '{8'h40};
    end else begin
      addresses = '{6'h0A, 6'h04};
      values    = '{8'h06, 8'h45};
    end
    while ($realtime < limit && phy_writes(k) < first_write + addresses.size()) @(posedge clk);
    u_checks.check(phy_writes(k) >= first_write + addresses.size(),
                   $sformatf("ULPI port %0d: start-up register writes missing (%0d seen)", k, phy_writes(k) - first_write));
    for (int i = 0; i < addresses.size() && first_write + i < phy_writes(k); i++) begin
      int address;
      int value;
      case (k)
        0:       begin address = u_host_a.u_phy.write_address[first_write + i];  value = u_host_a.u_phy.write_value[first_write + i];  end
        1:       begin address = u_host_b.u_phy.write_address[first_write + i];  value = u_host_b.u_phy.write_value[first_write + i];  end
        2:       begin address = u_device1.u_phy.write_address[first_write + i]; value = u_device1.u_phy.write_value[first_write + i]; end
        3:       begin address = u_device2.u_phy.write_address[first_write + i]; value = u_device2.u_phy.write_value[first_write + i]; end
        default: begin address = u_device3.u_phy.write_address[first_write + i]; value = u_device3.u_phy.write_value[first_write + i]; end
      endcase
      u_checks.check_value(address, addresses[i], $sformatf("ULPI port %0d: start-up write %0d address", k, i));
      u_checks.check_value(value, values[i], $sformatf("ULPI port %0d: start-up write %0d value", k, i));
    end
  endtask

  task automatic start_chip();
    configure_phys();
    model_reset();
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    overcurrent_n = 3'b111;

    // A reset that starts low gives no negedge in the simulator, so flops behind a closed clock
    // gate would keep their initial values. rst_n is high for a moment and then falls.
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    start_clocks();
    #(400.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
    fork
      check_startup(0, 0, 3000.0);
      check_startup(1, 0, 3000.0);
      check_startup(2, 0, 3000.0);
      check_startup(3, 0, 3000.0);
      check_startup(4, 0, 3000.0);
    join
    u_checks.check_value(port_power, 3'b000, "port power after reset");
  endtask

  // Both hubs enumerated and powered, with a short port reset
  task automatic start_hubs();
    fork
      enumerate_hub(HOST_A, 1, 1);
      enumerate_hub(HOST_B, 1, 1);
    join
    fork
      power_ports(HOST_A);
      power_ports(HOST_B);
    join
    #(200.0);
    u_checks.check_value(port_power, 3'b111, "port power once host A powers its ports");
    fork
      for (int p = 0; p < PORTS; p++) check_port_status(HOST_A, p);
      for (int p = 0; p < PORTS; p++) check_port_status(HOST_B, p);
    join
  endtask

  // --------------------------------------------------------------------------
  // Run: enumeration and PHY register access
  // --------------------------------------------------------------------------

  task automatic run_enumerate();
    int     result;
    bytes_t data;

    start_chip();
    start_hubs();
    start_sof_a_at(90000.0);

    // Host B's view of a port it does not own has no effect on the pin
    hub(HOST_B, port_feature(1'b0, 0, FEATURE_PORT_POWER));
    #(200.0);
    u_checks.check_value(port_power, 3'b111, "host B cannot power off host A's port");
    check_port_status(HOST_B, 0);
    hub(HOST_B, port_feature(1'b1, 0, FEATURE_PORT_POWER));

    // Requests the hub refuses
    hub(HOST_A, get_descriptor(6, 10));
    hub(HOST_A, setup_bytes(8'hA3, REQ_GET_STATUS, 0, 4, 4));
    hub(HOST_A, setup_bytes(8'h00, REQ_SET_CONFIGURATION, 2, 0, 0));
    hub(HOST_A, setup_bytes(8'h23, REQ_SET_FEATURE, 9, 1, 0));
    hub(HOST_B, vendor_in(VENDOR_GET_OWNER, 0, 0));

    // A device through the hub. Its reset takes two microframes and is requested in the middle of
    // a microframe after host A's first SOF, so that its boundaries are SOFs 125 us apart and a
    // reset one microframe short misses the lower bound by about 60 us.
    hub(HOST_A, vendor_out(VENDOR_SET_RESET_LENGTH, 2, 0));
    attach_device(0);
    while (u_host_a.sofs_sent == 0) #(1000.0);
    if (u_host_a.next_sof_time - 60000.0 > $realtime) #(u_host_a.next_sof_time - 60000.0 - $realtime);
    else #(u_host_a.next_sof_time + u_host_a.sof_period - 60000.0 - $realtime);
    enumerate_device(HOST_A, 0, 5);
    for (int i = 0; i < 4; i++) bulk_out(HOST_A, 0, 5, pattern(100 + i, 64 * (i + 1), 0));
    for (int i = 0; i < 3; i++) bulk_in(HOST_A, 0, 5);

    // PHY register access: own ports, foreign ports refused
    hub(HOST_A, vendor_out(VENDOR_PHY_WRITE, {6'h16, 8'hA5}, 2));
    u_checks.check_value(phy_register(2, 6'h16), 8'hA5, "PHY_WRITE reaches the scratch register of d1");
    hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h16, 2));
    hub(HOST_A, vendor_out(VENDOR_PHY_WRITE, {6'h18, 8'h0F}, 2));
    u_checks.check_value(phy_register(2, 6'h16), 8'hA0, "PHY_WRITE to the clear address of the scratch register");
    hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h16, 2));
    hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h00, 0));
    hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h01, 0));
    hub(HOST_B, vendor_in(VENDOR_PHY_READ, 6'h02, 1));
    hub(HOST_B, vendor_out(VENDOR_PHY_WRITE, {6'h16, 8'h3C}, 1));
    u_checks.check_value(phy_register(1, 6'h16), 8'h3C, "PHY_WRITE reaches the scratch register of ub");
    hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h16, 1));
    hub(HOST_B, vendor_out(VENDOR_PHY_WRITE, {6'h16, 8'h11}, 2));
    u_checks.check_value(phy_register(2, 6'h16), 8'hA0, "a refused PHY_WRITE leaves d1 alone");
    hub(HOST_B, vendor_in(VENDOR_PHY_READ, 6'h16, 3));

    // Both hosts at once on their own hubs
    fork
      for (int i = 0; i < 4; i++) hub(HOST_A, vendor_in(VENDOR_PHY_READ, 6'h04, 3));
      for (int i = 0; i < 4; i++) hub(HOST_B, vendor_in(VENDOR_PHY_READ, 6'h04, 1));
    join

    // Bulk traffic after the register accesses
    for (int i = 0; i < 2; i++) bulk_out(HOST_A, 0, 5, pattern(200 + i, 512, 0));
    bulk_in(HOST_A, 0, 5);
    check_port_status(HOST_A, 0);

    // The bench holds twelve runs, so this one also takes the SOF jitter case
    sof_jitter_phase();
  endtask


  // --------------------------------------------------------------------------
  // Pad logs by ULPI port k = ua, ub, d1, d2, d3
  // --------------------------------------------------------------------------

  function automatic int rx_count(input int k);
    case (k)
      0:       return u_host_a.u_phy.rx_first_time.size();
      1:       return u_host_b.u_phy.rx_first_time.size();
      2:       return u_device1.u_phy.rx_first_time.size();
      3:       return u_device2.u_phy.rx_first_time.size();
      default: return u_device3.u_phy.rx_first_time.size();
    endcase
  endfunction

  function automatic bytes_t rx_packet(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.rx_log[i];
      1:       return u_host_b.u_phy.rx_log[i];
      2:       return u_device1.u_phy.rx_log[i];
      3:       return u_device2.u_phy.rx_log[i];
      default: return u_device3.u_phy.rx_log[i];
    endcase
  endfunction

  function automatic real rx_time(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.rx_first_time[i];
      1:       return u_host_b.u_phy.rx_first_time[i];
      2:       return u_device1.u_phy.rx_first_time[i];
      3:       return u_device2.u_phy.rx_first_time[i];
      default: return u_device3.u_phy.rx_first_time[i];
    endcase
  endfunction

  function automatic int tx_count(input int k);
    case (k)
      0:       return u_host_a.u_phy.tx_count;
      1:       return u_host_b.u_phy.tx_count;
      2:       return u_device1.u_phy.tx_count;
      3:       return u_device2.u_phy.tx_count;
      default: return u_device3.u_phy.tx_count;
    endcase
  endfunction

  function automatic bytes_t tx_packet(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.tx_packets[i];
      1:       return u_host_b.u_phy.tx_packets[i];
      2:       return u_device1.u_phy.tx_packets[i];
      3:       return u_device2.u_phy.tx_packets[i];
      default: return u_device3.u_phy.tx_packets[i];
    endcase
  endfunction

  function automatic real tx_time(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.tx_time[i];
      1:       return u_host_b.u_phy.tx_time[i];
      2:       return u_device1.u_phy.tx_time[i];
      3:       return u_device2.u_phy.tx_time[i];
      default: return u_device3.u_phy.tx_time[i];
    endcase
  endfunction

  function automatic bit tx_aborted(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.tx_aborted[i];
      1:       return u_host_b.u_phy.tx_aborted[i];
      2:       return u_device1.u_phy.tx_aborted[i];
      3:       return u_device2.u_phy.tx_aborted[i];
      default: return u_device3.u_phy.tx_aborted[i];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Path scoreboard
  // --------------------------------------------------------------------------

  // Packets presented at source pad k in [start, finish] against those sent at destination pad d, in order.
  // Downstream paths (port >= 0) expect every packet with the port's address rewrite.
  function automatic void do_score(input int k, input int d, input int port, input real start, input real finish,
                                inout longint offered, inout longint delivered, inout real worst,
                                input bit report);
    int     j;
    int     missing;
    bytes_t expected;
    bytes_t seen;
    bit     found;
    missing = 0;
    j = 0;
    while (j < tx_count(d) && tx_time(d, j) < start) j++;
    for (int i = 0; i < rx_count(k); i++) begin
      if (rx_time(k, i) < start || rx_time(k, i) > finish) continue;
      expected = rx_packet(k, i);
      if (port >= 0) expected = rewrite_token(port, expected, 1'b0);
      offered += expected.size();
      found = 1'b0;
      for (int m = j; m < tx_count(d) && m < j + 12; m++) begin
        seen = tx_packet(d, m);
        if (!tx_aborted(d, m) && same(seen, expected) && tx_time(d, m) > rx_time(k, i)) begin
          delivered += expected.size();
          if (tx_time(d, m) - rx_time(k, i) > worst) worst = tx_time(d, m) - rx_time(k, i);
          j = m + 1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        missing++;
        if (report && missing <= 4) begin
          $display("%0t path %0d->%0d: packet presented at %0.1f ns not delivered: %s", $realtime, k, d,
                   rx_time(k, i), show(expected));
          if (j < tx_count(d)) begin
            $display("  next at the destination, %0.1f ns: %s", tx_time(d, j), show(tx_packet(d, j)));
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Common set-ups
  // --------------------------------------------------------------------------

  // Core reset release, from which a silent host's timer boundaries are counted
  real reset_release_time = 0.0;

  // Device addresses as each host assigns them
  int address_of[2][PORTS] = '{'{2, 3, 4}, '{2, 3, 2}};

  task automatic start_sofs();
    u_host_a.sof_enable = 1'b1;
    u_host_b.sof_enable = 1'b1;
  endtask

  // SOF grids placed for the run, first SOFs this long after now. A host's first SOF that comes
  // just after its hub timer's first wrap makes a second boundary a microsecond after the wrap, so
  // a port reset requested before the wrap ends at that SOF, and the grid phase decides how many
  // microframes each later reset and handover waits.
  task automatic start_sofs_at(input real first_a, input real first_b);
    u_host_a.sof_first = first_a;
    u_host_b.sof_first = first_b;
    start_sofs();
  endtask

  task automatic start_sof_a_at(input real first_a);
    u_host_a.sof_first  = first_a;
    u_host_a.sof_enable = 1'b1;
  endtask

  // Host A enumerates the devices on the given ports. A reset ends at the second boundary after
  // its request, so the next port's reset is requested shortly before the current one ends. It
  // then ends one boundary later, after the current device has left address 0, and the port in
  // reset sees the current device's enumeration go by without receiving any of it.
  task automatic enumerate_ports(input bit [2:0] ports);
    int order[$];
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        if (!connected[p]) attach_device(p);
        order.push_back(p);
      end
    end
    enumerate_order(HOST_A, order);
  endtask

  task automatic enumerate_order(input int h, input int order[$]);
    real ending;
    foreach (order[i]) begin
      if (i + 1 < order.size()) begin
        if (reset_requested[order[i]] < 0.0) request_reset(h, order[i]);
        ending = boundary_after(h, reset_requested[order[i]], reset_release_time) + cycles(MICROFRAME_CYCLES);
        if (ending - 15000.0 > $realtime) #(ending - 15000.0 - $realtime);
        request_reset(h, order[i + 1]);
      end
      enumerate_device(h, order[i], address_of[h][order[i]]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Handover
  // --------------------------------------------------------------------------

  real handover_worst = 0.0;

  // Releasing host's boundary at which each port last changed owner
  real switch_time[PORTS] = '{-1.0, -1.0, -1.0};

  // Releasing host's first microframe boundary after a time, from its SOFs or its free-running timer
  function automatic real boundary_after(input int h, input real after_time, input real reset_release);
    real last;
    real step;
    last = reset_release;
    if (h == HOST_A) begin
      foreach (u_host_a.sof_times[i]) begin
        if (u_host_a.sof_times[i] > after_time) return u_host_a.sof_times[i];
        last = u_host_a.sof_times[i];
      end
    end else begin
      foreach (u_host_b.sof_times[i]) begin
        if (u_host_b.sof_times[i] > after_time) return u_host_b.sof_times[i];
        last = u_host_b.sof_times[i];
      end
    end
    step = cycles(MICROFRAME_CYCLES);
    while (last <= after_time) last += step;
    return last - step * 0.01;
  endfunction

  // Everything after a handover that never came would fail in turn, so the run ends here
  task automatic handover_missing(input int p);
    u_checks.fail($sformatf("port %0d: the handover was not made within 1.5 ms", p + 1));
    link_protocol_checks();
    u_checks.verdict();
    #(1000.0);
  endtask

  // Handover of port p requested by host requester; returns the microframes the new owner took
  task automatic do_handover(input int requester, input int p, input real ready_after, output int microframes);
    int          releasing;
    int          taking;
    real         acknowledged;
    real         change;
    real         seen;
    logic [31:0] after;
    releasing = owner[p];
    taking    = 1 - releasing;
    microframes = 99;

    hub(requester, vendor_out(VENDOR_HANDOVER, 0, p + 1));
    acknowledged = $realtime;
    u_checks.check(pending[p], $sformatf("handover of port %0d by %s refused", p + 1, host_name(requester)));
    if (!pending[p]) return;
    hub(requester, vendor_in(VENDOR_GET_OWNER, 0, 0));

    // The new owner sees an attach with a connection change, and POWER set unless the port is
    // in overcurrent
    after = 32'h0;
    after[STATUS_POWER]           = !overcurrent[p];
    after[STATUS_CONNECTION]      = connected[p] && !overcurrent[p];
    after[STATUS_OVERCURRENT]     = overcurrent[p];
    after[16 + CHANGE_CONNECTION] = 1'b1;
    wait_port_status(taking, p, after, 1.5e6, seen);
    if (seen < 0) handover_missing(p);
    model_handover_switch(p);

    // The switch is made at the releasing host's boundary, once its open work is done
    change = boundary_after(releasing, acknowledged > ready_after ? acknowledged : ready_after, reset_release_time);
    switch_time[p] = change;
    u_checks.check(seen > change - 2000.0,
                   $sformatf("port %0d changed owner at %0.0f ns, before the releasing host's boundary at %0.0f ns",
                             p + 1, seen, change));
    microframes = taking == HOST_A ? u_host_a.microframes_between(change, seen)
                                   : u_host_b.microframes_between(change, seen);
    u_checks.note($sformatf("port %0d to %s: boundary %0.0f ns, connected seen %0.0f ns, %0d microframes",
                            p + 1, host_name(taking), change, seen, microframes));
    if (microframes > handover_worst) handover_worst = microframes;
    u_checks.check(microframes <= 2, $sformatf("port %0d: new owner saw the connection after %0d microframes",
                                               p + 1, microframes));

    // Releasing host sees the detach, the owner byte follows
    check_port_status(releasing, p);
    check_port_status(taking, p);
    hub(requester, vendor_in(VENDOR_GET_OWNER, 0, 0));
    hub(taking, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    hub(releasing, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    check_port_status(releasing, p);
  endtask

  // --------------------------------------------------------------------------
  // Ports shared between the hosts
  // --------------------------------------------------------------------------

  // Port 3 goes to host B before its device is enumerated. Host A enumerates ports 1 and 2 from
  // the request on, while host B waits for the switch and then resets and enumerates port 3. The
  // devices of ports 1 and 2 attach before the request, as host A's change bitmap shows port 3's
  // switch from then on.
  task automatic share_ports(input bit [2:0] to_b);
    int  microframes;
    int  order_b[$];
    real asked;
    for (int p = PORTS - 1; p >= 0; p--) attach_device(p);
    asked = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      if (to_b[p]) begin
        hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, p + 1));
        order_b.push_back(p);
      end
    end
    fork
      begin
        foreach (order_b[i]) handover_wait(HOST_B, order_b[i], asked, microframes);
        enumerate_order(HOST_B, order_b);
      end
      enumerate_ports(~to_b);
    join
  endtask

  // Port 3 goes to host B before its enumeration, as in share_ports. Host A enumerates port 2 and
  // then hands it over too, so that host B enumerates port 2 from its cache entry behind an
  // emulated reset, while host A goes on to port 1.
  real port2_asked = -1.0;

  task automatic share_ports_cached();
    int  microframes;
    real asked;
    real ending;
    real token_time;
    real boundary;
    for (int p = PORTS - 1; p >= 0; p--) attach_device(p);
    asked = $realtime;
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 3));
    fork
      begin
        handover_wait(HOST_B, 2, asked, microframes);
        enumerate_device(HOST_B, 2, address_of[HOST_B][2]);
        while (port2_asked < 0.0) @(port2_asked);
        handover_wait(HOST_B, 1, port2_asked, microframes);
        enumerate_device(HOST_B, 1, address_of[HOST_B][1]);
      end
      begin
        request_reset(HOST_A, 1);
        ending = boundary_after(HOST_A, reset_requested[1], reset_release_time) + cycles(MICROFRAME_CYCLES);
        if (ending - 15000.0 > $realtime) #(ending - 15000.0 - $realtime);
        request_reset(HOST_A, 0);
        enumerate_device(HOST_A, 1, address_of[HOST_A][1]);
        hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 2));

        // Host A's IN to port 2 starts 14 us before host A's boundary, and host A leaves the data
        // unacknowledged. A transaction without a handshake stays open for 16 us after its token,
        // so port 2 is still host A's after that boundary and moves at the next one.
        late_unacknowledged_in(HOST_A, 1, address_of[HOST_A][1], token_time, boundary);
        u_checks.note($sformatf("port 2: unacknowledged IN at %0.0f ns, %0.0f ns before host A's boundary",
                                token_time, boundary - token_time));
        u_checks.check(boundary - token_time > 13000.0 && boundary - token_time < 15000.0,
                       "unacknowledged IN to port 2 not placed 13 to 15 us before host A's boundary");
        #(boundary + 2000.0 - $realtime);
        hub(HOST_A, vendor_in(VENDOR_GET_OWNER, 0, 0));
        check_port_status(HOST_A, 1);
        port2_asked = token_time + 16000.0;
        enumerate_device(HOST_A, 0, address_of[HOST_A][0]);
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Run: sustained workload
  // --------------------------------------------------------------------------

  task automatic workload_host(input int h, input bit [2:0] ports, input real deadline);
    int n;
    n = 0;
    while ($realtime < deadline) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p] || $realtime >= deadline) continue;
        bulk_out(h, p, address_of[h][p], pattern(h * 1000 + p * 100 + n, 512, n % 3));
        bulk_in(h, p, address_of[h][p]);
      end
      n++;
    end
  endtask

  task automatic run_workload();
    int     microframes;
    real    start;
    real    finish;
    longint offered[5];
    longint delivered[5];
    real    worst;
    real    ratio;
    real    slowest;

    // Free PHY edges, so that the activity for power runs each ULPI clock at its own period
    phy_rise_on_grid = 1'b0;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(90000.0, 110000.0);
    share_ports(3'b100);

    // All five ports at once, OUT and IN of 512 bytes
    u_host_a.guard_time = 60.0;
    u_host_b.guard_time = 60.0;
    start  = $realtime;
    finish = start + 200000.0;
    u_checks.figure("workload_start_ns", start);
    fork
      workload_host(HOST_A, 3'b011, finish);
      workload_host(HOST_B, 3'b100, finish);
    join
    #(3000.0);
    finish = $realtime;
    u_checks.figure("workload_end_ns", finish);

    for (int k = 0; k < 5; k++) begin
      offered[k]   = 0;
      delivered[k] = 0;
    end
    worst = 0.0;
    score(0, 2, 0, start, finish - 3000.0, offered[2], delivered[2], worst, 1'b1);
    score(0, 3, 1, start, finish - 3000.0, offered[3], delivered[3], worst, 1'b1);
    score(1, 4, 2, start, finish - 3000.0, offered[4], delivered[4], worst, 1'b1);
    score(2, 0, -1, start, finish - 3000.0, offered[0], delivered[0], worst, 1'b1);
    score(3, 0, -1, start, finish - 3000.0, offered[0], delivered[0], worst, 1'b1);
    score(4, 1, -1, start, finish - 3000.0, offered[1], delivered[1], worst, 1'b1);

    slowest = 480.0;
    for (int k = 0; k < 5; k++) begin
      ratio = offered[k] > 0 ? 480.0 * real'(delivered[k]) / real'(offered[k]) : 0.0;
      u_checks.note($sformatf("ULPI port %0d: %0d of %0d bytes delivered", k, delivered[k], offered[k]));
      u_checks.check(offered[k] > 5000, $sformatf("ULPI port %0d carried only %0d bytes", k, offered[k]));
      if (ratio < slowest) slowest = ratio;
    end
    u_checks.check(slowest >= 480.0, $sformatf("slowest port delivered %0.1f Mb/s of 480", slowest));
    u_checks.figure("port_mbps", slowest);
    u_checks.figure("workload_repeat_latency_ns", worst);
  endtask

  // --------------------------------------------------------------------------
  // Run: idle with SOFs only
  // --------------------------------------------------------------------------

  task automatic run_idle();
    int     microframes;
    real    start;
    real    finish;
    longint offered;
    longint delivered;
    real    worst;
    int     sofs_a;
    int     sofs_b;

    // Free PHY edges, so that the activity for power runs each ULPI clock at its own period
    phy_rise_on_grid = 1'b0;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(90000.0, 110000.0);
    share_ports_cached();

    // Nothing is repeated to a port in reset (Interface Specification, section 5.3), and the new
    // owner's SOFs alone pass from the switch to the enable (section 6.3) only outside a real
    // reset. Port 3's first reset by host B is real and chirps, port 2's is emulated.
    u_checks.judge(u_device3.resets > 0 && u_device3.chirps > 0 && u_device3.reset_sofs == 0,
                   $sformatf("port 3: %0d SOFs received after the chirp in host B's first, real reset of the port",
                             u_device3.reset_sofs));
    check_sof_only(HOST_B, 1);

    // Idle window of 30,000 core cycles, 261 us, which holds two SOFs of each host at any phase
    #(1000.0);
    sofs_a = u_host_a.sofs_sent;
    sofs_b = u_host_b.sofs_sent;
    start  = $realtime;
    u_checks.figure("idle_start_ns", start);
    #(cycles(30000));
    finish = $realtime;
    u_checks.figure("idle_end_ns", finish);
    u_checks.check(u_host_a.sofs_sent - sofs_a >= 2, "host A sent two SOFs in the idle window");
    u_checks.check(u_host_b.sofs_sent - sofs_b >= 2, "host B sent two SOFs in the idle window");

    // Every SOF reaches the owner's devices and nothing else moves
    for (int p = 0; p < PORTS; p++) begin
      offered   = 0;
      delivered = 0;
      worst     = 0.0;
      score(owner[p], p + 2, p, start, finish - 2000.0, offered, delivered, worst, 1'b1);
      u_checks.check(offered > 0 && delivered == offered,
                     $sformatf("port %0d: %0d of %0d SOF bytes delivered in idle", p + 1, delivered, offered));
    end
    u_checks.check_value(u_host_a.unsolicited + u_host_b.unsolicited, 0, "packets toward the hosts in idle");

    // The devices still answer after the idle window
    bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(7, 64, 0));
    bulk_in(HOST_B, 1, address_of[HOST_B][1]);
    bulk_in(HOST_B, 2, address_of[HOST_B][2]);
  endtask

  // --------------------------------------------------------------------------
  // Run: repeat latency
  // --------------------------------------------------------------------------

  task automatic run_latency();
    real    start;
    real    finish;
    longint offered;
    longint delivered;
    real    down_worst;
    real    up_worst;
    int     out_count;

    // Host and device PHYs 500 ppm apart, with free rising edges, so that the drift reaches every
    // phase of the crossings
    phy_rise_on_grid = 1'b0;
    phy_ppm[0] = 250.0;
    phy_ppm[2] = -250.0;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sof_a_at(90000.0);
    enumerate_ports(3'b001);

    // Bit-stuffing payloads of 0xFF slow both ends alike; the drift sweeps every clock phase
    u_device1.in_kind   = 1;
    u_device1.in_length = 512;
    u_host_a.guard_time = 100.0;
    start = $realtime;
    out_count = 0;
    while ($realtime < start + 80000.0) begin
      bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(out_count, 31 + (out_count % 7) * 73, 1 + out_count % 2));
      bulk_in(HOST_A, 0, address_of[HOST_A][0]);
      out_count++;
    end
    #(2000.0);
    finish = $realtime;

    offered    = 0;
    delivered  = 0;
    down_worst = 0.0;
    score(0, 2, 0, start, finish - 2000.0, offered, delivered, down_worst, 1'b1);
    u_checks.check(offered > 0 && delivered == offered,
                   $sformatf("downstream: %0d of %0d bytes delivered", delivered, offered));
    offered   = 0;
    delivered = 0;
    up_worst  = 0.0;
    score(2, 0, -1, start, finish - 2000.0, offered, delivered, up_worst, 1'b1);
    u_checks.check(offered > 0 && delivered == offered,
                   $sformatf("upstream: %0d of %0d bytes delivered", delivered, offered));
    u_checks.note($sformatf("%0d transfers, worst %0.1f ns down and %0.1f ns up", out_count, down_worst, up_worst));
    u_checks.check(u_device1.aborted_packets == 0, "no packet to device 1 was aborted");
    u_checks.check(down_worst <= 200.0 && up_worst <= 200.0,
                   $sformatf("repeat latency %0.1f ns down, %0.1f ns up, bound 200 ns", down_worst, up_worst));
    u_checks.figure("repeat_latency_ns", down_worst > up_worst ? down_worst : up_worst);
  endtask

  // --------------------------------------------------------------------------
  // Run: host SOF jitter
  // --------------------------------------------------------------------------

  // Host A's SOF intervals as offsets from 125 us in ns, by the microframe index of the SOF that
  // ends each. USB 2.0 holds a high-speed microframe to 125 us within 62.5 ns. The hub's timer
  // wraps 14,375 core cycles after a SOF, 125,005 ns at the bench's period, so +45 and +25 end
  // after the wrap and inside its late window of 64 cycles, and -45 and -20 end before it. The
  // host's PHY starts a SOF on its own clock edge, which moves an interval by up to 16.7 ns, so
  // no offset comes nearer the tolerance than that.
  real jitter_offset_ns[8] = '{45.0, -45.0, 25.0, 0.0, 45.0, -45.0, -20.0, 45.0};

  // Every microframe index once
  localparam int JITTER_SOFS = 8;

  function automatic int sof_frame(input bytes_t packet);
    return {packet[2][2:0], packet[1]};
  endfunction

  // Starts from host A's SOFs at the nominal period with port 1's high-speed device enabled. Port
  // 3 gets a full-speed device, whose SOFs come from host A's timer, and port 2 a high-speed
  // device, whose reset spans a late SOF.
  task automatic sof_jitter_phase();
    int     sofs_before;
    int     index_before;
    int     reset_index;
    real    start;
    real    finish;
    real    times[$];
    bytes_t packets[$];
    bytes_t packet;
    real    interval;
    real    offset;
    int     index;
    int     late;
    int     early;
    bit     late_frame_start;
    bit     tolerated;
    real    start_times[$];
    bytes_t start_packets[$];
    int     j;
    int     seen_count;
    string  frames;
    longint offered;
    longint delivered;
    real    worst;

    // Port 3 enabled at full speed, port 2 attached and left for the window
    hub(HOST_A, vendor_out(VENDOR_SET_RESET_LENGTH, 1, 0));
    u_device3.capability = SPEED_FULL;
    attach_device(2);
    reset_port(HOST_A, 2);
    u_checks.check(speed[2] == SPEED_FULL, "port 3 reports a full-speed device");
    attach_device(1);

    // Intervals queued as a SOF starts, for the eight SOFs after it
    sofs_before = u_host_a.sofs_sent;
    while (u_host_a.sofs_sent == sofs_before) @(posedge clk);
    start        = $realtime;
    index_before = u_host_a.microframe;
    reset_index  = -1;
    for (int k = 0; k < JITTER_SOFS; k++) begin
      index = (index_before + 1 + k) % 8;
      u_host_a.sof_intervals.push_back(125000.0 + jitter_offset_ns[index]);
      if (reset_index < 0 && jitter_offset_ns[index] > 40.0) reset_index = index;
    end

    fork
      // Port 2's reset is asked for 40 us ahead of the first SOF at +45 ns, so that its first
      // boundary is the wrap just before that SOF, which must not count a second time. The host
      // moves its next SOF time in the step that moves its microframe, hence the extra edge.
      begin
        while (u_host_a.microframe == index_before) @(posedge clk);
        while (u_host_a.microframe != reset_index) @(posedge clk);
        @(posedge clk);
        #(u_host_a.next_sof_time - 40000.0 - $realtime);
        reset_port(HOST_A, 1);
      end
      begin
        while (u_host_a.sofs_sent < sofs_before + 1 + JITTER_SOFS) @(posedge clk);
        #(10000.0);
        finish = $realtime;
      end
    join

    // Host A's SOFs at its pads, the one that queued the intervals first
    for (int i = 0; i < rx_count(0); i++) begin
      packet = rx_packet(0, i);
      if (rx_time(0, i) > start - 1000.0 && rx_time(0, i) < finish && packet.size() == 3 && packet[0] == SOF) begin
        times.push_back(rx_time(0, i));
        packets.push_back(packet);
      end
    end
    u_checks.check_value(times.size(), JITTER_SOFS + 1, "host A: SOFs at its pads in the jitter window");

    // Intervals within the tolerance, late and early against the timer's wrap
    late             = 0;
    early            = 0;
    late_frame_start = 1'b0;
    tolerated        = 1'b1;
    for (int i = 1; i < times.size(); i++) begin
      interval = times[i] - times[i - 1];
      offset   = (interval - cycles(MICROFRAME_CYCLES)) / core_period;
      index    = (index_before + i) % 8;
      if (interval < 125000.0 - 62.5 || interval > 125000.0 + 62.5) tolerated = 1'b0;
      if (offset > 2.0) late++;
      if (offset > 2.0 && index == 0) late_frame_start = 1'b1;
      if (offset < -2.0) early++;
      u_checks.note($sformatf("host A SOF of frame %0d, microframe %0d: %0.1f ns after the last, %0.1f core cycles from the timer's wrap",
                              sof_frame(packets[i]), index, interval, offset));
    end
    u_checks.judge(tolerated && late >= 3 && early >= 2 && late_frame_start,
                   $sformatf("host A: %0d SOF intervals within 62.5 ns of 125 us, %0d over 2 cycles after the hub timer's wrap, one of them at a frame start, and %0d over 2 cycles before it",
                             times.size() - 1, late, early));

    // Host A's traffic repeated to port 1 in order and within the repeat bound, and each SOF once
    offered   = 0;
    delivered = 0;
    worst     = 0.0;
    score(0, 2, 0, times[0] - 100.0, finish - 2000.0, offered, delivered, worst, 1'b1);
    seen_count = 0;
    for (int m = 0; m < tx_count(2); m++) begin
      packet = tx_packet(2, m);
      if (tx_time(2, m) > times[0] && tx_time(2, m) < finish && packet.size() > 0 && packet[0] == SOF) seen_count++;
    end
    u_checks.judge(offered > 0 && delivered == offered && worst <= 200.0 && seen_count == times.size(),
                   $sformatf("port 1: %0d of %0d bytes of host A repeated, worst %0.1f ns, bound 200 ns, %0d SOFs for %0d",
                             delivered, offered, worst, seen_count, times.size()));

    // One full-speed SOF for each of host A's frame starts, with its frame number, and nothing else
    for (int i = 1; i < times.size(); i++) begin
      if (sof_frame(packets[i]) != sof_frame(packets[i - 1])) begin
        start_times.push_back(times[i]);
        start_packets.push_back(packets[i]);
      end
    end
    j = 0;
    while (j < tx_count(4) && tx_time(4, j) < times[1] - 1000.0) j++;
    seen_count = 0;
    frames     = "";
    for (int m = j; m < tx_count(4) && tx_time(4, m) < finish; m++) begin
      packet = tx_packet(4, m);
      frames = {frames, $sformatf(" %s at %0.0f ns", show(packet), tx_time(4, m))};
      seen_count++;
    end
    u_checks.judge(seen_count == start_times.size() && start_times.size() > 0,
                   $sformatf("port 3: %0d full-speed packets for %0d frame starts of host A:%s", seen_count,
                             start_times.size(), frames));
    foreach (start_times[i]) begin
      if (j + i >= tx_count(4)) break;
      packet = tx_packet(4, j + i);
      u_checks.check(same(packet, start_packets[i]) && !tx_aborted(4, j + i)
                     && tx_time(4, j + i) > start_times[i] - 1000.0 && tx_time(4, j + i) < start_times[i] + 1000.0,
                     $sformatf("port 3: host A's frame start %s at %0.0f ns, the device got %s%s at %0.0f ns",
                               show(start_packets[i]), start_times[i], show(packet),
                               tx_aborted(4, j + i) ? " aborted" : "", tx_time(4, j + i)));
    end
    u_checks.check(u_device3.foreign_tokens == 0, "port 3 saw no high-speed traffic");
  endtask

  task automatic run_sof_jitter();
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sof_a_at(90000.0);
    enumerate_ports(3'b001);
    sof_jitter_phase();
  endtask

  // --------------------------------------------------------------------------
  // Run: handover, colliding addresses and toggles
  // --------------------------------------------------------------------------

  // Bulk IN timed as late before host h's next SOF as the host's end-of-microframe rule lets it start
  task automatic late_bulk_in(input int h, input int p, input int address);
    real next_sof;
    next_sof = h == HOST_A ? u_host_a.next_sof_time : u_host_b.next_sof_time;
    if (next_sof - $realtime < 15000.0) next_sof += 125000.0;
    #(next_sof - $realtime - 14000.0);
    bulk_in(h, p, address);
  endtask

  // IN timed as late_bulk_in, whose data host h leaves unacknowledged, as after a CRC error on its
  // side. Returns when the token reached the hub's pads, and the SOF it was timed against.
  task automatic late_unacknowledged_in(input int h, input int p, input int address, output real token_time,
                                        output real next_sof);
    bytes_t answer;
    bit     got;
    next_sof = h == HOST_A ? u_host_a.next_sof_time : u_host_b.next_sof_time;
    if (next_sof - $realtime < 15000.0) next_sof += 125000.0;
    #(next_sof - $realtime - 14000.0);
    host_in(h, address, 2, 1'b0, answer, got);
    token_time = h == HOST_A ? u_host_a.u_phy.rx_first_time[$] : u_host_b.u_phy.rx_first_time[$];
    u_checks.check(got && answer.size() > 1 && is_data_pid(answer[0]),
                   $sformatf("%s: unacknowledged IN to port %0d answered %s", host_name(h), p + 1,
                             got ? show(answer) : "nothing"));
  endtask

  // Wrap of host h's hub timer after a time, counted from the host's last SOF. The timer restarts
  // about 250 ns after the SOF starts at the pads, once the SOF has crossed the link.
  function automatic real timer_boundary(input int h, input real after_time);
    real restart;
    restart = h == HOST_A ? u_host_a.sof_times[$] : u_host_b.sof_times[$];
    restart += 250.0;
    while (restart <= after_time) restart += cycles(MICROFRAME_CYCLES);
    return restart;
  endfunction

  // --------------------------------------------------------------------------
  // Emulation window of a handed-over port
  // --------------------------------------------------------------------------

  function automatic bytes_t device_string(input int p, input int index);
    case (p)
      0:       return u_device1.string_descriptor(index);
      1:       return u_device2.string_descriptor(index);
      default: return u_device3.string_descriptor(index);
    endcase
  endfunction

  // Between the switch and the end of the new owner's first reset, host h's SOFs reach port p's
  // device one for one and in order, with nothing in between. The window starts 2 us after the
  // releasing host's boundary, which leaves out its last packets before the switch, and ends with
  // the new owner's SOF at which the reset ends, the last before the status read that showed it.
  function automatic void check_sof_only(input int h, input int p);
    int     window[$];
    int     j;
    real    start;
    bytes_t expected;
    bytes_t seen;
    start = switch_time[p] + 2000.0;
    for (int i = 0; i < rx_count(h); i++) begin
      if (rx_time(h, i) > reset_finished[p]) break;
      expected = rx_packet(h, i);
      if (rx_time(h, i) > start && expected.size() > 0 && expected[0] == SOF) window.push_back(i);
    end
    u_checks.check(window.size() >= 2,
                   $sformatf("port %0d: %0d SOFs of %s between the switch at %0.0f ns and the enable at %0.0f ns",
                             p + 1, window.size(), host_name(h), switch_time[p], reset_finished[p]));

    j = 0;
    while (j < tx_count(p + 2) && tx_time(p + 2, j) < start) j++;
    foreach (window[n]) begin
      expected = rx_packet(h, window[n]);
      if (j >= tx_count(p + 2)) begin
        u_checks.fail($sformatf("port %0d: %s's SOF at %0.0f ns never reached the device before its enable",
                                p + 1, host_name(h), rx_time(h, window[n])));
        break;
      end
      seen = tx_packet(p + 2, j);
      u_checks.check(same(seen, expected) && !tx_aborted(p + 2, j) && tx_time(p + 2, j) > rx_time(h, window[n])
                     && tx_time(p + 2, j) < rx_time(h, window[n]) + 1000.0,
                     $sformatf("port %0d before its enable: %s's SOF %s at %0.0f ns, the device got %s%s at %0.0f ns",
                               p + 1, host_name(h), show(expected), rx_time(h, window[n]), show(seen),
                               tx_aborted(p + 2, j) ? " aborted" : "", tx_time(p + 2, j)));
      j++;
    end
  endfunction

  // Address and configuration of the device survive an emulated reset
  function automatic void check_device_kept(input int p, input int address);
    u_checks.check_value(device_address(p), address,
                         $sformatf("port %0d: device address after an emulated reset", p + 1));
    u_checks.check_value(device_configuration(p), 1,
                         $sformatf("port %0d: device configuration after an emulated reset", p + 1));
  endfunction

  // A string descriptor that the first owner never read is answered by the device, whatever
  // address the new owner sends it to, and the device sees the setup on its own address
  task automatic forwarded_string(input int h, input int p, input int address, input int index);
    bytes_t setup;
    bytes_t data;
    bytes_t packet;
    int     result;
    int     requests_before;
    int     sent_before;
    bit     found;
    setup           = setup_bytes(8'h80, REQ_GET_DESCRIPTOR, 16'h0300 | index, index == 0 ? 0 : 16'h0409, 255);
    requests_before = device_requests(p);
    sent_before     = tx_count(p + 2);
    device_control(h, p, address, setup, result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: string %0d on port %0d at address %0d", host_name(h), index,
                                                      p + 1, address));
    u_checks.check_bytes(data, device_string(p, index), $sformatf("%s: string %0d on port %0d at address %0d",
                                                                  host_name(h), index, p + 1, address));
    u_checks.check_value(device_requests(p), requests_before + 1,
                         $sformatf("port %0d: string %0d requests reaching the device", p + 1, index));
    if (device_requests(p) == requests_before + 1) begin
      u_checks.check_bytes(device_request(p, requests_before), setup, $sformatf("port %0d: forwarded setup", p + 1));
    end

    found = 1'b0;
    for (int i = sent_before; i + 1 < tx_count(p + 2) && !found; i++) begin
      packet = tx_packet(p + 2, i + 1);
      if (same(packet, data_packet(DATA0, setup))) begin
        found = 1'b1;
        u_checks.check_bytes(tx_packet(p + 2, i), token(SETUP, device_address(p), 0),
                             $sformatf("port %0d: setup token of string %0d sent to address %0d", p + 1, index, address));
      end
    end
    u_checks.check(found, $sformatf("port %0d: setup of string %0d not seen at the device's pads", p + 1, index));
  endtask

  // The new owner's enumeration of a handed-over port, with a second reset and descriptors the
  // first owner never read inside the window
  task automatic enumerate_in_window(input int h, input int p, input int address);
    int     result;
    bytes_t data;
    int     requests_before;
    int     kept_address;
    kept_address = device_address(p);
    u_checks.check(emulating[p],
                   $sformatf("port %0d: handover to %s opened no emulation window", p + 1, host_name(h)));

    // First reset, SOFs alone until the port is enabled
    reset_port(h, p);
    check_sof_only(h, p);
    check_device_kept(p, kept_address);

    requests_before = device_requests(p);
    device_control(h, p, 0, get_descriptor(1, 64), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: GET_DESCRIPTOR of port %0d's device", host_name(h), p + 1));
    u_checks.check_bytes(data, device_descriptor(p), $sformatf("%s: device descriptor on port %0d", host_name(h), p + 1));
    u_checks.check_value(device_requests(p), requests_before,
                         $sformatf("port %0d: cached device descriptor reached the device", p + 1));
    forwarded_string(h, p, 0, 0);

    // Second reset inside the window
    reset_port(h, p);
    check_device_kept(p, kept_address);

    requests_before = device_requests(p);
    device_control(h, p, 0, setup_bytes(8'h00, REQ_SET_ADDRESS, address, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: SET_ADDRESS %0d on port %0d", host_name(h), address, p + 1));
    model_set_address(p, address);
    u_checks.check_value(device_requests(p), requests_before,
                         $sformatf("port %0d: cached SET_ADDRESS reached the device", p + 1));
    forwarded_string(h, p, address, 2);

    requests_before = device_requests(p);
    device_control(h, p, address, get_descriptor(2, 255), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: configuration descriptor on port %0d", host_name(h), p + 1));
    u_checks.check_bytes(data, device_configuration_descriptor(p),
                         $sformatf("%s: configuration descriptor on port %0d", host_name(h), p + 1));
    u_checks.check_value(device_requests(p), requests_before,
                         $sformatf("port %0d: cached configuration descriptor reached the device", p + 1));
    check_device_kept(p, kept_address);

    device_control(h, p, address, setup_bytes(8'h00, REQ_SET_CONFIGURATION, 1, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, $sformatf("%s: SET_CONFIGURATION on port %0d", host_name(h), p + 1));
    model_set_configuration(p, 1);
    host_toggles_reset(h, address);
    u_checks.check_value(device_requests(p), requests_before + 1,
                         $sformatf("port %0d: SET_CONFIGURATION must reach the device once", p + 1));
  endtask

  // The owner's reset after its SET_CONFIGURATION is real, and the enumeration after it reaches
  // the device
  task automatic enumerate_after_window(input int h, input int p, input int address);
    int requests_before;
    requests_before = device_requests(p);
    enumerate_device(h, p, address);
    u_checks.check_value(device_requests(p), requests_before + (string_read[p] ? 5 : 4),
                         $sformatf("port %0d: enumeration after a real reset must reach the device", p + 1));
    if (device_requests(p) == requests_before + (string_read[p] ? 5 : 4)) begin
      u_checks.check_bytes(device_request(p, requests_before), get_descriptor(1, 64),
                           $sformatf("port %0d: first request after the real reset", p + 1));
    end
  endtask

  // First SOF of each host in test=handover, set by +sof_a_ns and +sof_b_ns for a sweep of the
  // phases. Host B's default of 135.625 us is one of the eight pairs of an eight by eight sweep in
  // 15.625 us steps in which the late IN to port 1 missed its microframe, before the request
  // waited for host A's SOF.
  real sof_first_a = 90000.0;
  real sof_first_b = 135625.0;

  // Both hosts ask for port 1 in one microframe of host B, which is silent. Host B's status stage
  // is answered first, host A's ACK follows and host B's ACK comes 1.5 us late, while host A's
  // request is pending. The port goes to host A once and is still there after host B's following
  // boundary. The hub holds a status stage that arrives within about 1.5 us of the boundary until
  // after it, so host B's ACK cannot be placed after the switch within the USB handshake timeout.
  task automatic crossed_requests(output real boundary);
    real window;
    real sof_a;
    boundary = timer_boundary(HOST_B, $realtime + 20000.0);
    window   = boundary - 3300.0;

    // Host A starts no transaction that would end less than 1 us before its own SOF, so a status
    // stage of host A placed just ahead of that SOF would go out after it, past host B's boundary.
    // The three stages then move ahead of host A's SOF.
    sof_a = u_host_a.next_sof_time;
    while (sof_a < window - 1000.0) sof_a += u_host_a.sof_period;
    if (sof_a < window + 5000.0) window = sof_a - 5000.0;

    u_host_b.status_at = window;
    u_host_a.status_at = window + 200.0;
    u_host_b.ack_delay = 1500.0;
    fork
      hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
      hub(HOST_B, vendor_out(VENDOR_HANDOVER, 0, 1));
    join
    u_host_a.status_at = 0.0;
    u_host_b.status_at = 0.0;
    u_host_b.ack_delay = 50.0;
    u_checks.judge(u_host_b.answer_time < u_host_a.ack_time && u_host_a.ack_time < u_host_b.ack_time
                   && u_host_b.ack_time < boundary - 300.0,
                   $sformatf("crossed requests: host B answered %0.0f ns, host A ACK %0.0f ns, host B ACK %0.0f ns, boundary %0.0f ns, host A's SOF %0.0f ns",
                             u_host_b.answer_time, u_host_a.ack_time, u_host_b.ack_time, boundary, sof_a));
  endtask

  task automatic run_handover();
    int  microframes;
    int  duplicates_before;
    int  answers_before;
    real boundary;
    real sof_b;
    real acknowledged;
    real token_time;
    int  presented;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(sof_first_a, sof_first_b);

    // Host B's own device on port 3 takes address 3, the address host A gives port 1's device while
    // host B enumerates
    address_of[HOST_A][0] = 3;
    address_of[HOST_B][2] = 3;
    string_read[0]        = 1'b1;
    enumerate_ports(3'b100);
    handover(HOST_A, 2, 0.0, microframes);
    fork
      enumerate_in_window(HOST_B, 2, 3);
      enumerate_ports(3'b001);
    join

    // Colliding address 3: each host reaches only its own device, and host A advances port 1's toggles
    for (int i = 0; i < 2; i++) begin
      bulk_out(HOST_B, 2, 3, pattern(400 + i, 64, 0));
      bulk_out(HOST_A, 0, 3, pattern(500 + i, 64, 0));
      bulk_in(HOST_B, 2, 3);
      bulk_in(HOST_A, 0, 3);
    end

    // Port 1 goes to host B too. Host A's last IN to it starts as late before host A's boundary as
    // the host allows, and the device's data reaches host A alone. The port moves at the first
    // boundary after the acknowledgement and the IN takes the last 14 us before it, so the request
    // waits for host A's SOF when less than 25 us remain.
    if (u_host_a.next_sof_time - $realtime < 25000.0) #(u_host_a.next_sof_time + 1000.0 - $realtime);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
    acknowledged = $realtime;
    boundary     = u_host_a.next_sof_time;
    u_checks.check(pending[0], "handover of port 1 by host A refused");
    answers_before = u_host_b.u_phy.tx_count;
    presented      = u_host_a.u_phy.rx_first_time.size();
    late_bulk_in(HOST_A, 0, address_of[HOST_A][0]);
    token_time = u_host_a.u_phy.rx_first_time.size() > presented ? u_host_a.u_phy.rx_first_time[presented] : -1.0;
    u_checks.judge(token_time > acknowledged && boundary - token_time > 13000.0 && boundary - token_time < 15000.0,
                   $sformatf("late IN to port 1 at %0.0f ns, %0.0f ns before host A's first SOF at %0.0f ns after the acknowledgement at %0.0f ns",
                             token_time, boundary - token_time, boundary, acknowledged));
    u_checks.check_value(u_host_b.u_phy.tx_count, answers_before, "packets to host B before its switch of port 1");
    handover_wait(HOST_B, 0, $realtime, microframes);
    address_of[HOST_B][0] = 4;

    enumerate_device(HOST_B, 0, 4);
    enumerate_after_window(HOST_B, 0, 4);

    // Toggles start again at DATA0 on both ends, with one handshake for each packet
    duplicates_before = device_duplicates(0);
    for (int i = 0; i < 3; i++) bulk_out(HOST_B, 0, 4, pattern(300 + i, 200, 0));
    for (int i = 0; i < 3; i++) bulk_in(HOST_B, 0, 4);
    u_checks.check_value(device_duplicates(0), duplicates_before, "port 1: repeated toggles after handover");

    // Host B cannot take a port it does not own
    hub(HOST_B, vendor_out(VENDOR_HANDOVER, 0, 2));
    hub(HOST_B, vendor_in(VENDOR_GET_OWNER, 0, 0));

    // Both hosts ask for port 1 in one microframe of host B, which has gone silent
    u_host_b.sof_enable = 1'b0;
    crossed_requests(boundary);
    handover_wait(HOST_A, 0, u_host_a.ack_time, microframes);

    // Host A finds port 1's enumeration captured again after host B's real reset
    fork
      #(timer_boundary(HOST_B, boundary + 1000.0) + 2000.0 - $realtime);
      begin
        enumerate_device(HOST_A, 0, 3);
        check_sof_only(HOST_A, 0);
      end
    join

    // A sweep of both hosts' first SOFs over four phases each misplaced the crossed requests in the
    // four pairs where host B's grid ran 1.25 us ahead of host A's. Port 1 goes to host B again,
    // host B sends one SOF at that phase and falls silent, and the requests cross once more.
    handover(HOST_A, 0, 0.0, microframes);
    sof_b = u_host_a.next_sof_time - 1250.0;
    if (sof_b < $realtime + 1000.0) sof_b += u_host_a.sof_period;
    #(sof_b - $realtime);
    u_host_b.send_sof();
    crossed_requests(boundary);
    handover_wait(HOST_A, 0, u_host_a.ack_time, microframes);
    hub(HOST_A, vendor_in(VENDOR_GET_OWNER, 0, 0));
    hub(HOST_B, vendor_in(VENDOR_GET_OWNER, 0, 0));
    check_port_status(HOST_A, 0);
    check_port_status(HOST_B, 0);
    u_checks.figure("handover_microframes", handover_worst);
  endtask

  // --------------------------------------------------------------------------
  // Run: handover with the releasing host silent
  // --------------------------------------------------------------------------

  task automatic run_handover_silent();
    int     microframes;
    real    asked;
    real    ending;
    int     result;
    bytes_t data;
    bytes_t answer;
    bit     got;
    bit     aborted;

    // Ports 2 and 3 hold full-speed devices, which host B reaches through its own splits
    u_device2.capability = SPEED_FULL;
    u_device2.in_length  = 64;
    u_device3.capability = SPEED_FULL;
    u_device3.in_length  = 64;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    u_host_a.sof_enable = 1'b1;

    // Ports 2 and 3 go to host B before host A enumerates them, so host B's resets are real. Host
    // B's finished splits hold nothing, so the handovers back come at its first boundary.
    attach_device(2);
    attach_device(1);
    asked = $realtime;
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 2));
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 3));
    handover_wait(HOST_B, 1, asked, microframes);
    handover_wait(HOST_B, 2, asked, microframes);
    hub(HOST_A, vendor_in(VENDOR_GET_OWNER, 0, 0));

    // Host B enumerates port 3. Port 2's reset is requested shortly before port 3's ends, and its
    // device then answers two descriptor requests on address 0.
    request_reset(HOST_B, 2);
    ending = boundary_after(HOST_B, reset_requested[2], reset_release_time) + cycles(MICROFRAME_CYCLES);
    if (ending - 15000.0 > $realtime) #(ending - 15000.0 - $realtime);
    request_reset(HOST_B, 1);
    enumerate_device(HOST_B, 2, address_of[HOST_B][2]);
    split_bulk_out(HOST_B, 2, address_of[HOST_B][2], pattern(23, 64, 0));
    split_in(HOST_B, 2, address_of[HOST_B][2], 2);
    reset_port(HOST_B, 1);
    for (int kind = 1; kind <= 2; kind++) begin
      device_control(HOST_B, 1, 0, get_descriptor(kind, 255), result, data);
      u_checks.check_value(result, RESULT_OK, $sformatf("host B: descriptor %0d of port 2's device", kind));
      u_checks.check_bytes(data, kind == 1 ? device_descriptor(1) : device_configuration_descriptor(1),
                           $sformatf("host B: descriptor %0d of port 2's device at address 0", kind));
    end

    // Host A's complete split to port 3, now host B's, followed by a zero-length DATA0 in place of
    // a token. Only a token after the split gets the hub's ERR, so nothing answers here.
    u_host_a.take_bus();
    u_host_a.send(split_token(1'b1, hub_address[HOST_A], 3, 1'b0, 1'b0, 2));
    u_host_a.send(data_packet(DATA0, nothing()));
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("a complete split followed by a data packet answered %s", show(answer)));

    // Host B stops its SOFs, only its timer marks the boundaries
    u_host_b.sof_enable = 1'b0;
    #(20000.0);
    asked = $realtime;
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 2));
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 3));
    handover_wait(HOST_A, 1, asked, microframes);
    handover_wait(HOST_A, 2, asked, microframes);
    hub(HOST_A, vendor_in(VENDOR_GET_OWNER, 0, 0));
    u_checks.figure("handover_microframes", handover_worst);
  endtask

  // --------------------------------------------------------------------------
  // Traffic that a reset may cut
  // --------------------------------------------------------------------------

  // Bulk OUT and IN with port p's device, where lost answers are allowed but wrong data is not
  int  cut_traffic_wrong = 0;
  bit  cut_traffic_stop  = 1'b0;

  task automatic cut_traffic(input int h, input int p, input int address);
    byte unsigned handshake_pid;
    bit           got;
    bytes_t       answer;
    int           serial;
    int           n;
    n = 0;
    while (!cut_traffic_stop) begin
      host_out(h, OUT, address, 1, host_out_toggle[h][address][1], pattern(900 + n, 512, 0), handshake_pid, got);
      if (got && handshake_pid == ACK) host_out_toggle[h][address][1] = host_out_toggle[h][address][1] == DATA0 ? DATA1 : DATA0;
      serial = device_bulk_in_sent(p);
      host_in(h, address, 2, 1'b1, answer, got);
      if (got && packet_good(answer) && is_data_pid(answer[0])) begin
        if (answer[0] == host_in_toggle[h][address][2]) begin
          if (!same(payload_of(answer), device_bulk_in_payload(p, serial))) begin
            cut_traffic_wrong++;
            u_checks.fail($sformatf("%s: good IN packet with wrong data from port %0d: %s", host_name(h), p + 1, show(answer)));
          end
          host_in_toggle[h][address][2] = host_in_toggle[h][address][2] == DATA0 ? DATA1 : DATA0;
        end
      end
      n++;
    end
  endtask

  // Wait deadline ULPI port k's link has held STP in reset and then written its start-up registers
  task automatic wait_link_restart(input int k, input int resets_before, input int writes_before, input real timeout,
                                   output real released);
    real limit;
    int  needed;
    limit    = $realtime + timeout;
    released = -1.0;
    needed   = k < 2 ? 1 : 2;
    case (k)
      0: while ($realtime < limit && (u_host_a.u_phy.resets_seen <= resets_before || phy_writes(k) < writes_before + needed)) @(posedge clk);
      1: while ($realtime < limit && (u_host_b.u_phy.resets_seen <= resets_before || phy_writes(k) < writes_before + needed)) @(posedge clk);
      2: while ($realtime < limit && (u_device1.u_phy.resets_seen <= resets_before || phy_writes(k) < writes_before + needed)) @(posedge clk);
      3: while ($realtime < limit && (u_device2.u_phy.resets_seen <= resets_before || phy_writes(k) < writes_before + needed)) @(posedge clk);
      default: while ($realtime < limit && (u_device3.u_phy.resets_seen <= resets_before || phy_writes(k) < writes_before + needed)) @(posedge clk);
    endcase
    u_checks.check($realtime < limit, $sformatf("ULPI port %0d: no reset and restart seen", k));
    if ($realtime < limit) released = $realtime;
  endtask

  function automatic int phy_resets(input int k);
    case (k)
      0:       return u_host_a.u_phy.resets_seen;
      1:       return u_host_b.u_phy.resets_seen;
      2:       return u_device1.u_phy.resets_seen;
      3:       return u_device2.u_phy.resets_seen;
      default: return u_device3.u_phy.resets_seen;
    endcase
  endfunction

  function automatic int phy_cuts(input int k);
    case (k)
      0:       return u_host_a.u_phy.cut_transmits;
      1:       return u_host_b.u_phy.cut_transmits;
      2:       return u_device1.u_phy.cut_transmits;
      3:       return u_device2.u_phy.cut_transmits;
      default: return u_device3.u_phy.cut_transmits;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // STP through a domain reset
  // --------------------------------------------------------------------------

  // Core edges are logged only while a domain reset is watched
  bit  core_edge_watch = 1'b0;
  real last_core_rise  = -1.0;

  initial begin
    forever begin
      while (!core_edge_watch) @(core_edge_watch);
      @(posedge clk);
      last_core_rise = $realtime;
    end
  end

  function automatic logic stp_level(input int k);
    case (k)
      0:       return ua_stp;
      1:       return ub_stp;
      2:       return d1_stp;
      3:       return d2_stp;
      default: return d3_stp;
    endcase
  endfunction

  task automatic stp_rise(input int k);
    case (k)
      0:       @(posedge ua_stp);
      1:       @(posedge ub_stp);
      2:       @(posedge d1_stp);
      3:       @(posedge d2_stp);
      default: @(posedge d3_stp);
    endcase
  endtask

  task automatic ulpi_edge(input int k);
    case (k)
      0:       @(posedge ua_clk);
      1:       @(posedge ub_clk);
      2:       @(posedge d1_clk);
      3:       @(posedge d2_clk);
      default: @(posedge d3_clk);
    endcase
  endtask

  // A link in reset must still drive the bus while DIR is low, so that STP rises over the abort
  // byte. While release_sense is set, bench pull-downs show a bus that the link has let go in a
  // cycle with STP high as 8'h00 instead of the 8'hFF of the PHY models' pull-ups. Verilator lets
  // the pull-down win, and a four-state simulator shows x, which is no abort either.
  bit release_sense = 1'b0;

  assign (pull0, pull1) ua_data = release_sense && ua_stp && !ua_dir ? 8'h00 : 8'hzz;
  assign (pull0, pull1) ub_data = release_sense && ub_stp && !ub_dir ? 8'h00 : 8'hzz;
  assign (pull0, pull1) d1_data = release_sense && d1_stp && !d1_dir ? 8'h00 : 8'hzz;
  assign (pull0, pull1) d2_data = release_sense && d2_stp && !d2_dir ? 8'h00 : 8'hzz;
  assign (pull0, pull1) d3_data = release_sense && d3_stp && !d3_dir ? 8'h00 : 8'hzz;

  function automatic real tx_end_time(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.tx_end_time[i];
      1:       return u_host_b.u_phy.tx_end_time[i];
      2:       return u_device1.u_phy.tx_end_time[i];
      3:       return u_device2.u_phy.tx_end_time[i];
      default: return u_device3.u_phy.tx_end_time[i];
    endcase
  endfunction

  // Transmit at port k that the STP rising at a time ended, or -1. The PHY takes STP at one of its
  // next two clock edges.
  function automatic int cut_transmit(input int k, input real rise);
    for (int i = tx_count(k) - 1; i >= 0; i--) begin
      if (tx_end_time(k, i) < rise) break;
      if (tx_end_time(k, i) <= rise + 40.0) return i;
    end
    return -1;
  endfunction

  // Transmit that the last watched domain reset of port k cut, or -1
  int reset_cut_index[5] = '{-1, -1, -1, -1, -1};

  // The reset sets STP at once, at the core edge that starts the 16-cycle hold, and STP falls at
  // the fourth ULPI edge after the hold ends, two for the release synchronizer and two of STP
  // held after the release. A packet's end raises STP at a ULPI edge for one cycle only.
  task automatic watch_reset_stp(input int k);
    real rise;
    bit  at_core_edge;
    int  edges;
    core_edge_watch    = 1'b1;
    reset_cut_index[k] = -1;
    forever begin
      stp_rise(k);
      rise         = $realtime;
      at_core_edge = last_core_rise == rise;
      repeat (3) ulpi_edge(k);
      if (stp_level(k)) break;
    end
    core_edge_watch = 1'b0;
    reset_cut_index[k] = cut_transmit(k, rise);
    #(rise + cycles(16) - $realtime);
    edges = 0;
    while (stp_level(k) && edges < 20) begin
      ulpi_edge(k);
      edges++;
      #(0.001);
    end
    u_checks.check(at_core_edge, $sformatf("ULPI port %0d: STP of the domain reset rose at %0.3f ns, off the core edge at %0.3f ns",
                                           k, rise, last_core_rise));
    u_checks.check_value(edges, 4, $sformatf("ULPI port %0d: ULPI edges from the end of the hold to STP low", k));
  endtask

  // --------------------------------------------------------------------------
  // Run: each ULPI domain reset alone
  // --------------------------------------------------------------------------

  // The first packet after a domain reset is presented in the first cycle after the last start-up
  // write: the write's data cycle, its STP cycle, the turnaround and then the PID
  bit stream_stop = 1'b0;

  function automatic real phy_write_time(input int k, input int i);
    case (k)
      0:       return u_host_a.u_phy.write_time[i];
      1:       return u_host_b.u_phy.write_time[i];
      2:       return u_device1.u_phy.write_time[i];
      3:       return u_device2.u_phy.write_time[i];
      default: return u_device3.u_phy.write_time[i];
    endcase
  endfunction

  function automatic void first_cycle(input int k, input int writes_before, input int presented);
    real write_done;
    real token_time;
    write_done = phy_write_time(k, writes_before + (k < 2 ? 0 : 1));
    token_time = rx_count(k) > presented ? rx_time(k, presented) : -1.0;
    u_checks.judge(token_time > write_done && token_time - write_done < 60.0,
                   $sformatf("ULPI port %0d: last start-up write at %0.0f ns, first packet after it at %0.0f ns, %0.0f ns later",
                             k, write_done, token_time, token_time - write_done));
  endfunction

  task automatic run_domain_reset();
    int           resets_before;
    int           writes_before;
    int           cuts_before;
    int           count_before;
    real          released;
    real          seen;
    real          limit;
    byte unsigned handshake_pid;
    bit           got;
    bit           aborted;
    bytes_t       answer;
    bytes_t       current;

    // Free PHY edges, so that the STP check below can tell a core edge from a ULPI edge
    phy_rise_on_grid = 1'b0;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    enumerate_ports(3'b011);
    release_sense = 1'b1;

    // Port ua reset by host B while host A moves bulk data both ways. The request starts when a
    // 512-byte IN packet begins at the ua pads, so that its status stage ends inside that packet.
    // That IN is the traffic's last and host A keeps a short guard time, so that host A is free
    // at the link's start-up write.
    resets_before = phy_resets(0);
    writes_before = phy_writes(0);
    cuts_before   = phy_cuts(0);
    cut_traffic_stop = 1'b0;
    u_host_a.response_timeout = 3000.0;
    fork
      cut_traffic(HOST_A, 0, address_of[HOST_A][0]);
      begin
        #(5000.0);
        while (!(u_host_a.u_phy.transmitting && u_host_a.u_phy.tx_current.size() > 16
                 && u_host_a.u_phy.tx_current.size() < 40)) @(posedge ua_clk);
        cut_traffic_stop    = 1'b1;
        u_host_a.guard_time = 20.0;
        fork
          hub(HOST_B, vendor_out(VENDOR_DOMAIN_RESET, 0, 0));
          watch_reset_stp(0);
          begin
            // First cycle after the restart: a SETUP to host A's hub, answered byte for byte
            wait_link_restart(0, resets_before, writes_before, 20000.0, released);
            u_host_a.u_phy.rx_gap = 0;
            count_before = u_host_a.u_phy.rx_first_time.size();
            hub(HOST_A, get_descriptor(1, 18));
            u_host_a.u_phy.rx_gap = 4;
            u_host_a.guard_time   = 400.0;
          end
        join
      end
    join
    check_startup(0, writes_before, 100.0);
    u_checks.check(phy_cuts(0) > cuts_before && reset_cut_index[0] >= 0 && tx_aborted(0, reset_cut_index[0]),
                   "ULPI port ua: the reset must end the transmit in progress with the abort, STP over 0xFF");
    first_cycle(0, writes_before, count_before);

    // Device 1 still sends the rest of the cut IN on port 1, which no longer reaches host A, and
    // host A's control transfer to its hub is repeated to port 1 behind it. A bulk OUT that meets
    // that backlog in port 1's TX FIFO is lost, as a packet on a busy bus is, so the bulk OUTs
    // wait until port 1 has been quiet for 1 us.
    while (u_device1.u_phy.rx_sent < u_device1.u_phy.rx_queued) @(posedge d1_clk);
    begin
      int sent;
      do begin
        sent = u_device1.u_phy.tx_count;
        #(1000.0);
      end while (u_device1.u_phy.tx_count != sent || u_device1.u_phy.transmitting);
    end
    for (int i = 0; i < 2; i++) bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1100 + i, 512, 0));
    bulk_in(HOST_A, 0, address_of[HOST_A][0]);

    // Port ua reset again, now while its PHY presents a 512-byte OUT packet of host A, so that the
    // receive FIFO and its pointer synchronizers stop in mid-packet. The cut packet must not reach
    // device 1 as good data. In the first cycle after the restart host A sends a bulk OUT, and then
    // a bulk IN, each checked byte for byte.
    receive_cut_reset();

    // Port ub reset by host A while host B polls its hub. The polls are IN tokens to the status
    // change endpoint, which the hub answers with NAK, sent without waiting for the answers so that
    // host B is free at the restart.
    resets_before = phy_resets(1);
    writes_before = phy_writes(1);
    stream_stop   = 1'b0;
    u_host_b.expecting = 1'b1;
    fork
      begin
        u_host_b.take_bus();
        while (!stream_stop) begin
          u_host_b.send(token(IN, hub_address[HOST_B], 1));
          for (int i = 0; i < 25 && !stream_stop; i++) #(20.0);
        end
        u_host_b.release_bus();
      end
      begin
        #(4000.0);
        fork
          hub(HOST_A, vendor_out(VENDOR_DOMAIN_RESET, 0, 1));
          watch_reset_stp(1);
          begin
            while (phy_resets(1) <= resets_before) @(posedge ub_clk);
            stream_stop = 1'b1;
          end
          begin
            // First cycle after the restart: GET_STATUS to host B's hub, answered byte for byte
            wait_link_restart(1, resets_before, writes_before, 20000.0, released);
            u_checks.check(u_host_b.u_phy.tx_count > u_host_b.taken, "host B: no answer to its polls before the reset");
            u_host_b.taken     = u_host_b.u_phy.tx_count;
            u_host_b.expecting = 1'b0;
            u_host_b.u_phy.rx_gap = 0;
            count_before = u_host_b.u_phy.rx_first_time.size();
            hub(HOST_B, port_get_status(0));
            u_host_b.u_phy.rx_gap = 4;
          end
        join
      end
    join
    check_startup(1, writes_before, 100.0);
    first_cycle(1, writes_before, count_before);
    hub(HOST_B, vendor_in(VENDOR_GET_OWNER, 0, 0));

    // Port d2 reset by host A while a packet is transmitted to d2. STP of the reset follows the
    // status stage ACK by less than the repeat latency, so at high speed no repeat of host A's
    // packets is on the d2 pads by then. Host A therefore first sets the d2 PHY to its full-speed
    // transceiver, which takes each repeated byte in 40 cycles, and sends the ACK while a repeat
    // is on the d2 pads. The device shows SE0 to that transceiver and reverts to full speed 10 us
    // later, as it does after the reset alone.
    u_device2.errors_expected = 1'b1;
    hub(HOST_A, vendor_out(VENDOR_PHY_WRITE, {6'h04, 8'h45}, 3));
    resets_before = phy_resets(3);
    writes_before = phy_writes(3);
    cuts_before   = phy_cuts(3);
    host_out(HOST_A, SETUP, hub_address[HOST_A], 0, DATA0, vendor_out(VENDOR_DOMAIN_RESET, 0, 3), handshake_pid, got);
    u_checks.check(got && handshake_pid == ACK, $sformatf("host A: SETUP of DOMAIN_RESET of d2 answered %02h", handshake_pid));
    fork
      watch_reset_stp(3);
      begin
        u_host_a.take_bus();
        u_host_a.send(token(IN, hub_address[HOST_A], 0));
        u_host_a.receive(2000.0, got, answer, aborted);
        u_checks.check(got && same(answer, data_packet(DATA1, nothing())),
                       $sformatf("host A: status stage of DOMAIN_RESET of d2 answered %s", show(answer)));

        // At the first byte of a repeat, so that two bytes of 667 ns each remain
        limit = $realtime + 20000.0;
        do begin
          @(posedge d2_clk);
          current = phy_current(3);
        end while (!(phy_sending(3) && current.size() == 1) && $realtime < limit);
        u_host_a.send(handshake(ACK));
        #(u_host_a.guard_time);
        u_host_a.release_bus();
        wait_link_restart(3, resets_before, writes_before, 20000.0, released);

        // A packet from the PHY in the first cycle after the restart must not reach a host
        u_device2.u_phy.rx_gap = 0;
        count_before = rx_count(3);
        u_device2.u_phy.send(data_packet(DATA0, pattern(77, 16, 0)));
        #(3000.0);
        u_device2.u_phy.rx_gap = 4;
        first_cycle(3, writes_before, count_before);
      end
    join
    check_startup(3, writes_before, 100.0);
    u_checks.check(reset_cut_index[3] >= 0, "ULPI port d2: the domain reset met no transmit to d2");
    if (reset_cut_index[3] >= 0) begin
      u_checks.note($sformatf("ULPI port d2: the reset cut %s%s", show(tx_packet(3, reset_cut_index[3])),
                              tx_aborted(3, reset_cut_index[3]) ? " with the abort" : " without the abort"));
    end
    u_checks.check(phy_cuts(3) > cuts_before && reset_cut_index[3] >= 0 && tx_aborted(3, reset_cut_index[3]),
                   "ULPI port d2: the reset must end the transmit in progress with the abort, STP over 0xFF");
    u_device2.errors_expected = 1'b0;

    // The owner sees port 2 disconnect, as the high-speed device shows SE0 to the full-speed
    // transceiver of the restarted link, and then connect once the device has reverted to full speed
    model_disconnect(1);
    for (int i = 0; i < 2; i++) bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1200 + i, 512, 0));
    bulk_in(HOST_A, 0, address_of[HOST_A][0]);
    u_host_a.response_timeout = 1600.0;
    u_host_b.response_timeout = 1600.0;
    wait_port_status(HOST_A, 1, 32'h0001_0101, 60000.0, seen);
    model_connect(1, SPEED_HIGH);
    hub(HOST_A, port_feature(1'b0, 1, FEATURE_C_PORT_CONNECTION));

    // The rest of the hub kept working, and port 2 comes back through a real port reset
    enumerate_device(HOST_A, 1, address_of[HOST_A][1]);
    bulk_out(HOST_A, 1, address_of[HOST_A][1], pattern(1300, 512, 0));
    bulk_in(HOST_A, 1, address_of[HOST_A][1]);

    // Idle port d3 reset alone, with nothing moving on it
    idle_port_reset();
  endtask

  task automatic receive_cut_reset();
    int           resets_before;
    int           writes_before;
    int           taken_before;
    int           cut_before;
    int           presented;
    int           address;
    real          released;
    real          request_time;
    real          token_time;
    bytes_t       payload;
    byte unsigned toggle;

    address       = address_of[HOST_A][0];
    toggle        = host_out_toggle[HOST_A][address][1];
    resets_before = phy_resets(0);
    writes_before = phy_writes(0);
    taken_before  = device_bulk_out_count(0);
    cut_before    = u_device1.aborted_packets + u_device1.bad_packets;
    u_device1.errors_expected = 1'b1;

    // Host A sends the OUT and does not wait for its handshake, so that it is free at the restart
    fork
      begin
        u_host_a.take_bus(2000.0 + 20.0 * 512);
        u_host_a.send(token(OUT, address, 1));
        u_host_a.send(data_packet(toggle, pattern(1140, 512, 0)));
        u_host_a.release_bus();
      end
      begin
        while (!(u_host_a.u_phy.state == u_host_a.u_phy.RX && u_host_a.u_phy.rx_length > 500
                 && u_host_a.u_phy.rx_index > 8)) @(posedge ua_clk);
        request_time = $realtime;
        hub(HOST_B, vendor_out(VENDOR_DOMAIN_RESET, 0, 0));
      end
    join
    wait_link_restart(0, resets_before, writes_before, 20000.0, released);
    check_startup(0, writes_before, 100.0);

    // First cycle after the start-up write, a bulk OUT and then a bulk IN, each byte for byte
    u_host_a.u_phy.rx_gap = 0;
    presented = u_host_a.u_phy.rx_first_time.size();
    payload   = pattern(1150, 512, 0);
    bulk_out(HOST_A, 0, address, payload);
    u_host_a.u_phy.rx_gap = 4;
    token_time = u_host_a.u_phy.rx_first_time[presented];
    u_checks.judge(u_device1.aborted_packets + u_device1.bad_packets == cut_before + 1
                   && device_bulk_out_count(0) == taken_before + 1
                   && same(device_bulk_out(0, taken_before), payload)
                   && token_time - u_host_a.u_phy.write_time[writes_before] < 60.0,
                   $sformatf("ULPI port ua reset inside a 512-byte OUT from %0.0f ns: %0d packet cut at device 1; start-up write at %0.0f ns, next token at %0.0f ns, its 512 bytes taken whole",
                             request_time, u_device1.aborted_packets + u_device1.bad_packets - cut_before,
                             u_host_a.u_phy.write_time[writes_before], token_time));
    u_device1.errors_expected = 1'b0;
    bulk_in(HOST_A, 0, address);
  endtask

  // The owner's device on d3 is attached and connected but not reset, so nothing moves on the
  // port and its clock gates have no traffic to open them. The PHY sends no RXCMD, since the
  // start-up writes leave its line state as it was, and the owner must see the device again from
  // the link's read of the line state alone.
  task automatic idle_port_reset();
    int  resets_before;
    int  writes_before;
    int  rxcmds_before;
    int  reads_before;
    real released;
    real seen;
    attach_device(2);
    #(2000.0);
    resets_before = phy_resets(4);
    writes_before = phy_writes(4);
    rxcmds_before = u_device3.u_phy.rxcmds_sent;
    reads_before  = u_device3.u_phy.register_reads;
    fork
      hub(HOST_A, vendor_out(VENDOR_DOMAIN_RESET, 0, 4));
      watch_reset_stp(4);
    join
    wait_link_restart(4, resets_before, writes_before, 20000.0, released);
    check_startup(4, writes_before, 100.0);
    model_disconnect(2);
    wait_port_status(HOST_A, 2, 32'h0001_0101, 30000.0, seen);
    u_checks.judge(seen > 0.0 && u_device3.u_phy.rxcmds_sent == rxcmds_before
                   && u_device3.u_phy.register_reads > reads_before,
                   $sformatf("idle port d3: last start-up write at %0.0f ns, %0d RXCMD and %0d register reads since the reset, device seen connected again at %0.0f ns",
                             u_device3.u_phy.write_time[writes_before + 1], u_device3.u_phy.rxcmds_sent - rxcmds_before,
                             u_device3.u_phy.register_reads - reads_before, seen));
    model_connect(2, device_capability(2));
    hub(HOST_A, port_feature(1'b0, 2, FEATURE_C_PORT_CONNECTION));
    check_port_status(HOST_A, 2);
  endtask

  // --------------------------------------------------------------------------
  // Run: chip reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_chip_reset();
    int  writes_before[5];
    real released;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sof_a_at(90000.0);
    enumerate_ports(3'b001);

    cut_traffic_stop = 1'b0;
    u_host_a.response_timeout = 3000.0;
    fork
      cut_traffic(HOST_A, 0, address_of[HOST_A][0]);
      begin
        #(14000.0);
        for (int k = 0; k < 5; k++) writes_before[k] = phy_writes(k);

        // Host A stays silent after the reset, so that its port reset ends at a wrap of a timer
        // that the reset must have restarted
        u_host_a.sof_enable = 1'b0;
        rst_n = 1'b0;
        #(300.0);
        u_checks.check_value(port_power, 3'b000, "port power during the chip reset");
        u_checks.check(ua_stp && ub_stp && d1_stp && d2_stp && d3_stp, "every link holds STP high in reset");
        rst_n = 1'b1;
        reset_release_time = $realtime;
        core_release_time  = $realtime;
        cut_traffic_stop = 1'b1;
      end
    join
    // A PHY may still be presenting a 512-byte packet, which the start-up write waits for
    for (int k = 0; k < 5; k++) check_startup(k, writes_before[k], 15000.0);

    // First cycle after the start-up write: the hub is back at address 0
    model_reset();
    status_toggle[HOST_A] = DATA0;
    status_toggle[HOST_B] = DATA0;
    u_host_a.response_timeout = 1600.0;
    u_host_a.u_phy.rx_gap = 0;
    hub(HOST_A, get_descriptor(1, 64));
    u_host_a.u_phy.rx_gap = 4;
    plug(0, 1'b0);
    model_disconnect(0);
    #(1000.0);
    start_hubs();
    enumerate_ports(3'b001);
    bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1400, 512, 0));
    bulk_in(HOST_A, 0, address_of[HOST_A][0]);
  endtask

  // --------------------------------------------------------------------------
  // Transmit FIFO overflow
  // --------------------------------------------------------------------------

  localparam int OVERFLOW_HOLD_CYCLES = 80;

  // Wait for the end of device 1's next packet on the bus, as a host waits for an idle bus
  task automatic wait_device1_packet(input int sent_before);
    real limit;
    limit = $realtime + 20000.0;
    while ($realtime < limit && device_packets_sent(0) <= sent_before) @(posedge d1_clk);
  endtask

  // Bulk IN from device 1 while PHY ua holds NXT off its TXCMD, which overflows the transmit FIFO
  // of port ua. The overflow costs only that packet (Interface Specification, section 2.3), so the
  // bulk INs from devices 1 and 2 that follow must arrive whole.
  task automatic overflowed_bulk_in(input int length);
    bytes_t answer;
    bytes_t aborted_packet;
    bytes_t repeated;
    bit     got;
    int     address;
    int     serial;
    int     aborted_index;
    int     repeated_index;
    int     sent_before;
    int     length_before;
    int     wait_before;

    address             = address_of[HOST_A][0];
    length_before       = u_device1.in_length;
    wait_before         = u_host_a.u_phy.tx_start_wait;
    u_device1.in_length = length;
    serial              = device_bulk_in_sent(0);
    aborted_index       = tx_count(0);
    sent_before         = device_packets_sent(0);
    u_host_a.u_phy.tx_start_wait = OVERFLOW_HOLD_CYCLES;
    host_in(HOST_A, address, 2, 1'b1, answer, got);
    u_host_a.u_phy.tx_start_wait = wait_before;
    u_checks.check(tx_count(0) > aborted_index && tx_aborted(0, aborted_index),
                   $sformatf("host A: %0d-byte bulk IN that overflowed port ua must arrive aborted", length));

    // Rest of the packet on the bus
    wait_device1_packet(sent_before);
    u_checks.check(device_packets_sent(0) > sent_before, "port 1: the overflowed bulk IN data never ended");
    #(300.0);
    u_checks.check_value(device_bulk_in_sent(0), serial, "port 1: an aborted bulk IN must not be acknowledged");

    // Repeat from device 1, whose serial has not moved
    repeated_index = tx_count(0);
    sent_before    = device_packets_sent(0);
    bulk_in(HOST_A, 0, address);
    if (tx_count(0) > repeated_index && repeated_index > aborted_index) begin
      aborted_packet = tx_packet(0, aborted_index);
      repeated       = tx_packet(0, repeated_index);
      while (repeated.size() > aborted_packet.size()) void'(repeated.pop_back());
      u_checks.check_bytes(aborted_packet, repeated, "host A: aborted bulk IN against the start of its repeat");
    end
    wait_device1_packet(sent_before);
    u_device1.in_length = length_before;

    // Next answer from device 2
    bulk_in(HOST_A, 1, address_of[HOST_A][1]);
  endtask

  // Bulk OUT to device 1 while PHY d1 holds NXT off its TXCMD, which overflows the transmit FIFO of
  // port d1. Host A keeps its toggle for the unacknowledged packet and sends it again, and device 1
  // must take the repeat whole.
  task automatic overflowed_bulk_out(input int length);
    byte unsigned handshake_pid;
    bytes_t       payload;
    bit           got;
    int           address;
    int           taken_before;
    int           data_index;
    int           host_count_before;
    int           wait_before;
    real          limit;

    address           = address_of[HOST_A][0];
    payload           = pattern(1600 + length, length, 0);
    taken_before      = device_bulk_out_count(0);
    data_index        = tx_count(2) + 1;
    host_count_before = tx_count(0);
    wait_before       = u_device1.u_phy.tx_start_wait;
    u_device1.u_phy.tx_start_wait = OVERFLOW_HOLD_CYCLES;
    host_out(HOST_A, OUT, address, 1, host_out_toggle[HOST_A][address][1], payload, handshake_pid, got);

    // A short packet ends at port d1 after host A's answer timeout, since token and data each wait
    // out the hold
    limit = $realtime + 20000.0;
    while ($realtime < limit && tx_count(2) <= data_index) @(posedge d1_clk);
    u_device1.u_phy.tx_start_wait = wait_before;
    u_checks.check(tx_count(2) > data_index && tx_aborted(2, data_index),
                   $sformatf("port 1: %0d-byte bulk OUT that overflowed port d1 must arrive aborted", length));
    #(u_host_a.response_timeout);
    u_checks.check_value(device_bulk_out_count(0), taken_before, "device 1 took an aborted bulk OUT");
    u_checks.check_value(tx_count(0), host_count_before, "host A: answers to an aborted bulk OUT");

    // Repeat with the same toggle
    bulk_out(HOST_A, 0, address, payload);
  endtask

  // --------------------------------------------------------------------------
  // Run: CRC and PID errors
  // --------------------------------------------------------------------------

  task automatic run_errors();
    bytes_t       bad;
    bytes_t       answer;
    bytes_t       expected;
    bit           got;
    bit           aborted;
    int           bad_before;
    int           count_before;
    int           tokens_before;
    int           result;
    bytes_t       data;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    enumerate_ports(3'b011);
    u_device1.errors_expected = 1'b1;
    u_device2.errors_expected = 1'b1;

    // Token with a bad CRC5 to device 1: bad at both ports, still bad after the rewrite on port 2
    bad = token(OUT, address_of[HOST_A][0], 1);
    bad[2] = bad[2] ^ 8'h40;
    count_before  = u_device2.u_phy.tx_count;
    tokens_before = u_device1.own_tokens;
    u_host_a.take_bus();
    u_host_a.send(bad);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("a token with a bad CRC5 answered %s", show(answer)));
    u_checks.check_value(u_device1.own_tokens, tokens_before, "device 1 took a token with a bad CRC5");
    expected = rewrite_token(1, bad, 1'b0);
    u_checks.check(!token_crc_good(expected), "the model keeps the CRC5 bad");
    if (u_device2.u_phy.tx_count > count_before) begin
      u_device2.u_phy.get_tx(count_before, answer);
      if (!u_device2.u_phy.tx_aborted[count_before]) begin
        u_checks.check_bytes(answer, expected, "port 2: token with a bad CRC5 after the address rewrite");
      end
    end

    // Data with a bad CRC16: not acknowledged, nothing taken
    count_before = device_bulk_out_count(0);
    u_host_a.take_bus();
    u_host_a.send(token(OUT, address_of[HOST_A][0], 1));
    bad = data_packet(host_out_toggle[HOST_A][address_of[HOST_A][0]][1], pattern(5, 64, 0));
    bad[10] = bad[10] ^ 8'h01;
    u_host_a.send(bad);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("data with a bad CRC16 answered %s", show(answer)));
    u_checks.check_value(device_bulk_out_count(0), count_before, "device 1 took data with a bad CRC16");

    // Bad PID check nibble: never delivered as a good packet
    bad_before    = u_device1.aborted_packets + u_device1.bad_packets;
    tokens_before = u_device1.own_tokens;
    u_host_a.take_bus();
    bad = token(OUT, address_of[HOST_A][0], 1);
    bad[0] = 8'hE0;
    u_host_a.send(bad);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check_value(u_device1.own_tokens, tokens_before, "device 1 took a token with a bad PID");

    // RxError in the middle of a data packet: the repeat is aborted
    bad_before = u_device1.aborted_packets + u_device1.bad_packets;
    count_before = device_bulk_out_count(0);
    u_host_a.take_bus();
    u_host_a.send(token(OUT, address_of[HOST_A][0], 1));
    u_host_a.u_phy.send_wait(data_packet(host_out_toggle[HOST_A][address_of[HOST_A][0]][1], pattern(6, 200, 0)), 100);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check_value(device_bulk_out_count(0), count_before, "device 1 took data that had an RxError");
    u_checks.check(u_device1.aborted_packets + u_device1.bad_packets > bad_before,
                   "port 1: data with an RxError must arrive aborted or corrupted");

    // Bad CRC16 in a SETUP to the hub: ignored, the next request is answered
    u_host_a.take_bus();
    u_host_a.send(token(SETUP, hub_address[HOST_A], 0));
    bad = data_packet(DATA0, get_descriptor(1, 18));
    bad[4] = bad[4] ^ 8'h10;
    u_host_a.send(bad);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("a SETUP with a bad CRC16 answered %s by the hub", show(answer)));
    hub(HOST_A, get_descriptor(1, 18));

    // SET_ADDRESS to the configured device 1 with its own address, completed by the device
    device_control(HOST_A, 0, address_of[HOST_A][0], setup_bytes(8'h00, REQ_SET_ADDRESS, address_of[HOST_A][0], 0, 0),
                   result, data);
    u_checks.check_value(result, RESULT_OK, "host A: SET_ADDRESS to the configured device 1");
    model_set_address(0, address_of[HOST_A][0]);

    // A SETUP for address 42 with a bad CRC16, then two endpoint 0 INs answered with zero-length
    // DATA0 and DATA1. The bad SETUP is no request (Interface Specification, section 2.3) and the
    // SET_ADDRESS above is complete, so device 1 keeps its address for the bulk traffic below.
    u_host_a.take_bus();
    u_host_a.send(token(SETUP, address_of[HOST_A][0], 0));
    bad = data_packet(DATA0, setup_bytes(8'h00, REQ_SET_ADDRESS, 42, 0, 0));
    bad[4] = bad[4] ^ 8'h10;
    u_host_a.send(bad);
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("a SETUP to device 1 with a bad CRC16 answered %s", show(answer)));
    for (int i = 0; i < 2; i++) begin
      host_in(HOST_A, address_of[HOST_A][0], 0, 1'b1, answer, got);
      u_checks.check(got && packet_good(answer) && answer.size() == 3,
                     $sformatf("endpoint 0 IN %0d after the bad SETUP answered %s", i, show(answer)));
      #(300.0);
    end

    // Device data with a bad CRC16 reaches the host corrupted, never repaired
    u_device1.errors_expected = 1'b0;
    u_device2.errors_expected = 1'b0;
    for (int i = 0; i < 2; i++) bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1500 + i, 300, 0));
    bulk_in(HOST_A, 0, address_of[HOST_A][0]);
    bulk_in(HOST_A, 1, address_of[HOST_A][1]);

    // Transmit FIFO overflow, upstream and downstream. A 40-byte packet ends inside the NXT hold,
    // so its end meets a full FIFO.
    overflowed_bulk_in(512);
    overflowed_bulk_in(40);
    overflowed_bulk_out(512);
    overflowed_bulk_out(40);
    token_while_end_owed();
  endtask

  // A 40-byte OUT to device 1 overflows port d1's transmit FIFO while its PHY holds NXT off, so
  // its end entry is owed until the FIFO drains. Host A sends an IN token for an address that no
  // device holds right after the data, so that the token reaches the crossbar while that end is
  // still owed. The token must reach port d1 whole or ended with an abort, never be dropped
  // unseen (Interface Specification, section 2.3).
  task automatic token_while_end_owed();
    bytes_t       answer;
    bytes_t       extra;
    bytes_t       expected;
    bit           got;
    bit           aborted;
    int           address;
    int           first_index;
    int           presented;
    int           wait_before;
    real          token_time;
    real          drain_time;
    real          limit;
    string        seen;

    address     = address_of[HOST_A][0];
    extra       = token(IN, 99, 0);
    expected    = rewrite_token(0, extra, 1'b0);
    first_index = tx_count(2);
    wait_before = u_device1.u_phy.tx_start_wait;
    u_device1.u_phy.tx_start_wait = OVERFLOW_HOLD_CYCLES;
    u_device1.errors_expected     = 1'b1;
    u_host_a.take_bus();
    u_host_a.send(token(OUT, address, 1));
    u_host_a.send(data_packet(host_out_toggle[HOST_A][address][1], pattern(1700, 40, 0)));
    presented = u_host_a.u_phy.rx_first_time.size();
    u_host_a.send(extra);
    token_time = u_host_a.u_phy.rx_first_time[presented];
    u_host_a.receive(2000.0, got, answer, aborted);
    u_host_a.release_bus();
    u_checks.check(!got, $sformatf("host A: a 40-byte OUT that overflowed port d1 answered %s", show(answer)));

    // The token, the aborted data and what follows at port d1
    limit = $realtime + 20000.0;
    while ($realtime < limit && tx_count(2) < first_index + 3) @(posedge d1_clk);
    #(3000.0);
    u_device1.u_phy.tx_start_wait = wait_before;
    drain_time = tx_count(2) > first_index ? tx_time(2, first_index) + OVERFLOW_HOLD_CYCLES * 16.667 : -1.0;
    seen = tx_count(2) > first_index + 2 ? {show(tx_packet(2, first_index + 2)), tx_aborted(2, first_index + 2) ? " aborted" : ""}
                                         : "nothing";
    u_checks.judge(tx_count(2) > first_index + 2 && tx_aborted(2, first_index + 1) && token_time + 300.0 < drain_time
                   && (tx_aborted(2, first_index + 2) || same(tx_packet(2, first_index + 2), expected)),
                   $sformatf("port 1: token presented at %0.0f ns, before the transmit FIFO drains from %0.0f ns, and after the aborted OUT data port d1 sent %s",
                             token_time, drain_time, seen));
    u_device1.errors_expected = 1'b0;

    // The transfer after it goes out whole
    bulk_out(HOST_A, 0, address, pattern(1701, 40, 0));
  endtask

  // --------------------------------------------------------------------------
  // Split transfers to a full-speed device
  // --------------------------------------------------------------------------

  // Bulk OUT through the translator, checked at the device
  task automatic do_split_bulk_out(input int h, input int p, input int address, input bytes_t payload);
    bytes_t answer;
    int     result;
    int     previous;
    previous = device_bulk_out_count(p);
    split_stage(h, p, 2, OUT, address, 1, 1'b1, data_packet(host_out_toggle[h][address][1], payload), answer, result);
    u_checks.check(result == RESULT_OK && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("%s: split bulk OUT to port %0d answered %s", host_name(h), p + 1, show(answer)));
    if (result == RESULT_OK && answer.size() == 1 && answer[0] == ACK) begin
      host_out_toggle[h][address][1] = host_out_toggle[h][address][1] == DATA0 ? DATA1 : DATA0;
      u_checks.check_value(device_bulk_out_count(p), previous + 1, $sformatf("port %0d: split bulk OUT taken", p + 1));
      if (device_bulk_out_count(p) == previous + 1) begin
        u_checks.check_bytes(device_bulk_out(p, previous), payload, $sformatf("port %0d: split bulk OUT payload", p + 1));
      end
    end
  endtask

  // Bulk or interrupt IN through the translator, checked against the device's sequence
  task automatic do_split_in(input int h, input int p, input int address, input int endpoint);
    bytes_t answer;
    int     result;
    int     serial;
    int     endpoint_type;
    endpoint_type = endpoint == 3 ? 3 : 2;
    serial = endpoint == 3 ? device_interrupt_sent(p) : device_bulk_in_sent(p);
    split_stage(h, p, endpoint_type, IN, address, endpoint, 1'b0, nothing(), answer, result);
    u_checks.check(result == RESULT_OK && packet_good(answer) && is_data_pid(answer[0]),
                   $sformatf("%s: split IN from port %0d endpoint %0d answered %s", host_name(h), p + 1, endpoint,
                             show(answer)));
    if (!(result == RESULT_OK && packet_good(answer) && is_data_pid(answer[0]))) return;
    u_checks.check_value(answer[0], host_in_toggle[h][address][endpoint],
                         $sformatf("%s: split IN toggle from port %0d", host_name(h), p + 1));
    u_checks.check_bytes(payload_of(answer), endpoint == 3 ? device_interrupt_payload(p, serial)
                                                           : device_bulk_in_payload(p, serial),
                         $sformatf("%s: split IN payload from port %0d endpoint %0d", host_name(h), p + 1, endpoint));
    host_in_toggle[h][address][endpoint] = host_in_toggle[h][address][endpoint] == DATA0 ? DATA1 : DATA0;
  endtask

  // Complete splits of host h to port p until the translator stops answering NYET
  task automatic complete_split(input int h, input int p, input int endpoint_type, input byte unsigned token_pid,
                                input int address, input int endpoint, output bytes_t answer, output bit got);
    for (int attempt = 0; attempt < 40; attempt++) begin
      #(3000.0);
      host_split(h, 1'b1, p, endpoint_type, token_pid, address, endpoint, 1'b0, nothing(), answer, got);
      if (!(got && answer.size() == 1 && answer[0] == NYET)) return;
    end
  endtask

  // Acknowledged INs of port p's device on a bulk or an interrupt endpoint
  function automatic int device_in_sent(input int p, input int endpoint);
    return endpoint == 3 ? device_interrupt_sent(p) : device_bulk_in_sent(p);
  endfunction

  // Held INs whose device answers inside_ns after the token, late_ns after it and never
  task automatic answer_window(input int h, input int p, input int address, input int endpoint,
                               input real inside_ns, input real late_ns);
    bytes_t answer;
    int     result;
    int     serial;
    int     sent;
    int     endpoint_type;
    real    limit;

    endpoint_type = endpoint == 3 ? 3 : 2;

    // Answer inside the window
    serial = device_in_sent(p, endpoint);
    set_response_delay(p, inside_ns);
    split_in(h, p, address, endpoint);
    u_checks.check_value(device_in_sent(p, endpoint), serial + 1,
                         $sformatf("port %0d: INs to endpoint %0d acknowledged after an answer at %0.0f us", p + 1,
                                   endpoint, inside_ns / 1000.0));

    // Answer after the window
    serial = device_in_sent(p, endpoint);
    sent   = device_packets_sent(p);
    set_response_delay(p, late_ns);
    split_stage(h, p, endpoint_type, IN, address, endpoint, 1'b0, nothing(), answer, result);
    u_checks.check(result == RESULT_ERROR && answer.size() == 1 && answer[0] == ERR,
                   $sformatf("%s: IN to endpoint %0d of port %0d answered %0.0f us after the token completed with %s, not ERR",
                             host_name(h), endpoint, p + 1, late_ns / 1000.0, show(answer)));

    // Late data sent, and no ACK within 5 us of its end
    limit = $realtime + late_ns + 100000.0;
    while (device_packets_sent(p) == sent && $realtime < limit) #(1000.0);
    u_checks.check(device_packets_sent(p) > sent, $sformatf("port %0d: late IN data never sent", p + 1));
    #(5000.0);
    set_response_delay(p, 150.0);
    u_checks.check_value(device_in_sent(p, endpoint), serial,
                         $sformatf("port %0d: INs to endpoint %0d acknowledged after an answer at %0.0f us", p + 1,
                                   endpoint, late_ns / 1000.0));

    // No answer
    leave_unanswered(p, 1);
    split_stage(h, p, endpoint_type, IN, address, endpoint, 1'b0, nothing(), answer, result);
    u_checks.check(result == RESULT_ERROR && answer.size() == 1 && answer[0] == ERR,
                   $sformatf("%s: unanswered IN to endpoint %0d of port %0d completed with %s, not ERR", host_name(h),
                             endpoint, p + 1, show(answer)));

    // The device still holds the data that timed out, in the same toggle
    split_in(h, p, address, endpoint);
  endtask

  // A bulk IN and a bulk OUT held at once in port p's translator, in both of its non-periodic
  // slots, then completed in turn, each with its own data
  task automatic split_overlap(input int h, input int p, input int address);
    bytes_t answer;
    bit     got;
    bytes_t payload;
    int     serial;
    int     previous;
    serial   = device_bulk_in_sent(p);
    previous = device_bulk_out_count(p);
    payload  = pattern(2500 + 10 * h + p, 48, 1);
    host_split(h, 1'b0, p, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("%s: first of two start splits to port %0d answered %s", host_name(h), p + 1, show(answer)));
    host_split(h, 1'b0, p, 2, OUT, address, 1, 1'b1, data_packet(host_out_toggle[h][address][1], payload), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("%s: second of two start splits to port %0d answered %s", host_name(h), p + 1, show(answer)));

    complete_split(h, p, 2, IN, address, 2, answer, got);
    u_checks.check(got && packet_good(answer) && answer.size() > 0 && answer[0] == host_in_toggle[h][address][2],
                   $sformatf("%s: held bulk IN from port %0d completed with %s", host_name(h), p + 1, show(answer)));
    if (got && packet_good(answer)) begin
      u_checks.check_bytes(payload_of(answer), device_bulk_in_payload(p, serial),
                           $sformatf("%s: held bulk IN payload from port %0d", host_name(h), p + 1));
      host_in_toggle[h][address][2] = host_in_toggle[h][address][2] == DATA0 ? DATA1 : DATA0;
    end

    complete_split(h, p, 2, OUT, address, 1, answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("%s: held bulk OUT to port %0d completed with %s", host_name(h), p + 1, show(answer)));
    u_checks.check_value(device_bulk_out_count(p), previous + 1, $sformatf("port %0d: held bulk OUT taken", p + 1));
    if (device_bulk_out_count(p) == previous + 1) begin
      host_out_toggle[h][address][1] = host_out_toggle[h][address][1] == DATA0 ? DATA1 : DATA0;
      u_checks.check_bytes(device_bulk_out(p, previous), payload, $sformatf("port %0d: held bulk OUT payload", p + 1));
    end

    // Interrupt INs to endpoint 3 and to endpoint 4, which the device lacks, held at once in both
    // periodic slots. The first completes with the device's data, the second with its STALL.
    serial = device_interrupt_sent(p);
    for (int e = 3; e <= 4; e++) begin
      host_split(h, 1'b0, p, 3, IN, address, e, 1'b0, nothing(), answer, got);
      u_checks.check(!got, $sformatf("%s: periodic start split to port %0d endpoint %0d answered", host_name(h), p + 1, e));
    end
    complete_split(h, p, 3, IN, address, 3, answer, got);
    u_checks.check(got && packet_good(answer) && answer.size() > 0 && answer[0] == host_in_toggle[h][address][3],
                   $sformatf("%s: held interrupt IN from port %0d completed with %s", host_name(h), p + 1, show(answer)));
    if (got && packet_good(answer)) begin
      u_checks.check_bytes(payload_of(answer), device_interrupt_payload(p, serial),
                           $sformatf("%s: held interrupt IN payload from port %0d", host_name(h), p + 1));
      host_in_toggle[h][address][3] = host_in_toggle[h][address][3] == DATA0 ? DATA1 : DATA0;
    end
    complete_split(h, p, 3, IN, address, 4, answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == STALL,
                   $sformatf("%s: held interrupt IN to port %0d endpoint 4 completed with %s, not STALL", host_name(h),
                             p + 1, show(answer)));
  endtask

  // --------------------------------------------------------------------------
  // Run: translator traffic
  // --------------------------------------------------------------------------

  localparam int LOW_SPEED_ADDRESS = 6;

  task automatic run_translator();
    int  previous;
    real seen;
    real enabled;
    int  sofs_before;
    int  keep_alives_before;

    // Port 3 holds a full-speed device with 64-byte bulk packets
    u_device3.capability = SPEED_FULL;
    u_device3.in_length  = 64;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(90000.0, 92500.0);

    // Port 1, port 3 and port 2 in turn, each reset requested shortly before the previous one
    // ends. Port 2 is in reset while host A enumerates port 3 through splits and keeps port 1 busy,
    // and it receives nothing but the chirp.
    for (int p = PORTS - 1; p >= 0; p--) attach_device(p);
    fork
      enumerate_order(HOST_A, '{0, 2, 1});
      begin
        while (!u_device2.in_reset) @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1800 + i, 256, 0));
        end
        u_checks.check(u_device2.in_reset, "port 2 still in reset after the bulk OUTs to port 1");
      end
    join
    u_checks.check(u_device2.chirps > 0, "port 2 got the hub chirp in its reset");
    u_checks.check(speed[2] == SPEED_FULL, "port 3 reports a full-speed device");

    // High-speed and full-speed ports of host A work at once
    fork
      begin
        split_bulk_out(HOST_A, 2, address_of[HOST_A][2], pattern(1600, 64, 0));
        split_in(HOST_A, 2, address_of[HOST_A][2], 2);
        split_in(HOST_A, 2, address_of[HOST_A][2], 3);
      end
      begin
        for (int i = 0; i < 3; i++) begin
          bulk_out(HOST_A, 0, address_of[HOST_A][0], pattern(1700 + i, 512, 0));
          bulk_in(HOST_A, 0, address_of[HOST_A][0]);
        end
      end
    join
    u_checks.check(u_device3.foreign_tokens == 0, "port 3 saw no high-speed traffic of other devices");
    bulk_out(HOST_A, 1, address_of[HOST_A][1], pattern(1900, 512, 0));
    split_in(HOST_A, 2, address_of[HOST_A][2], 2);

    // Device answers inside, after and without the translator's answer window. The window of
    // 4,096 core cycles opens when the token's last entry enters the TX FIFO, and an answer 150 ns
    // after the token reaches the translator about 1.65 us into it. The edge therefore falls near
    // 34 us after the token, about 9 us from both delays.
    answer_window(HOST_A, 2, address_of[HOST_A][2], 2, 25000.0, 45000.0);

    // Port 3's device leaves, and a low-speed function with 8-byte control packets and an
    // interrupt endpoint takes its place
    plug(2, 1'b0);
    model_disconnect(2);
    wait_change(HOST_A, 2, 60000.0, seen);
    check_port_status(HOST_A, 2);
    hub(HOST_A, port_feature(1'b0, 2, FEATURE_C_PORT_CONNECTION));
    u_device3.capability     = SPEED_LOW;
    u_device3.identity       = 11;
    u_host_a.split_packet[3] = 8;
    attach_device(2);
    sofs_before        = u_device3.low_speed_sofs;
    keep_alives_before = u_device3.u_phy.keep_alives;
    enumerate_device(HOST_A, 2, LOW_SPEED_ADDRESS);
    enabled = reset_finished[2];
    u_checks.check_value(phy_register(4, 6'h04), 8'h46, "port 3: Function Control after the reset of a low-speed device");
    split_in(HOST_A, 2, LOW_SPEED_ADDRESS, 3);

    // The low-speed window of 16,384 core cycles (142.5 us) opens at the same point. The token's
    // two bytes after its PID take 10.7 us at 1.5 Mb/s, so the edge falls near 131 us after the
    // token, about 30 us from both delays, and the full-speed edge lies far below the first delay.
    answer_window(HOST_A, 2, LOW_SPEED_ADDRESS, 3, 100000.0, 160000.0);
    low_speed_keep_alive(enabled, sofs_before, keep_alives_before);
  endtask

  // From the enable of port 3's low-speed device to now, the translator keeps the device awake
  // with one keep-alive a frame, at the owner's microframe 0, and sends it no SOF packet. A
  // low-speed transaction that holds the bus at the frame's start may delay a keep-alive, so each
  // gap may differ from 1 ms by up to 150 us.
  task automatic low_speed_keep_alive(input real enabled, input int sofs_before, input int keep_alives_before);
    real times[$];
    real previous;
    real widest;
    real narrowest;
    int  sofs;
    for (int i = keep_alives_before; i < u_device3.u_phy.keep_alives; i++) times.push_back(u_device3.u_phy.keep_alive_time[i]);
    sofs      = u_device3.low_speed_sofs - sofs_before;
    previous  = enabled;
    widest    = 0.0;
    narrowest = 1.0e9;
    foreach (times[i]) begin
      if (times[i] - previous > widest) widest = times[i] - previous;
      if (i > 0 && times[i] - previous < narrowest) narrowest = times[i] - previous;
      previous = times[i];
    end
    if ($realtime - previous > widest) widest = $realtime - previous;
    u_checks.judge(sofs == 0, $sformatf("port 3: %0d SOF packets to the low-speed device from its enable at %0.0f ns to %0.0f ns",
                                        sofs, enabled, $realtime));
    u_checks.judge(times.size() >= int'(($realtime - enabled) / 1.0e6) && times.size() > 0 && widest < 1.15e6
                   && (times.size() < 2 || narrowest > 0.85e6),
                   $sformatf("port 3: %0d low-speed keep-alives in %0.0f us, widest gap %0.0f us, narrowest %0.0f us, bounds 850 to 1150 us",
                             times.size(), ($realtime - enabled) / 1000.0, widest / 1000.0,
                             times.size() < 2 ? 0.0 : narrowest / 1000.0));
  endtask

  // --------------------------------------------------------------------------
  // Run: handover with splits in flight and a full-speed device
  // --------------------------------------------------------------------------

  task automatic run_handover_splits();
    int     microframes;
    bytes_t answer;
    bit     got;
    bytes_t refused;
    bit     refused_got;
    int     result;
    int     serial;
    real    ready;

    u_device1.capability = SPEED_FULL;
    u_device1.in_length  = 64;
    u_device2.capability = SPEED_FULL;
    u_device2.in_length  = 64;
    u_device3.capability = SPEED_FULL;
    u_device3.in_length  = 64;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(90000.0, 110000.0);
    enumerate_ports(3'b100);
    attach_device(0);
    attach_device(1);

    // Host A starts a periodic and a non-periodic split, then releases the port
    serial = device_interrupt_sent(2);
    host_split(HOST_A, 1'b0, 2, 3, IN, address_of[HOST_A][2], 3, 1'b0, nothing(), answer, got);
    u_checks.check(!got, "a periodic start split gets no handshake");
    host_split(HOST_A, 1'b0, 2, 2, IN, address_of[HOST_A][2], 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK, "non-periodic start split accepted");
    fork
      begin
        hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 3));
      end
    join
    // New start splits from the releasing host are refused from now on
    host_split(HOST_A, 1'b0, 2, 2, OUT, address_of[HOST_A][2], 1, 1'b1,
               data_packet(host_out_toggle[HOST_A][address_of[HOST_A][2]][1], pattern(1, 8, 0)), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == NAK, "start split refused while the handover is pending");

    // A periodic start split while the handover is pending is not recorded, so it holds no switch
    host_split(HOST_A, 1'b0, 2, 3, IN, address_of[HOST_A][2], 3, 1'b0, nothing(), answer, got);
    u_checks.check(!got, "a refused periodic start split gets no handshake");

    // Host A completes both splits, so the switch may follow. Every new bulk start split it sends
    // while it waits is refused and holds nothing.
    #(3000.0);
    forever begin
      host_split(HOST_A, 1'b1, 2, 2, IN, address_of[HOST_A][2], 2, 1'b0, nothing(), answer, got);
      if (got && answer.size() == 1 && answer[0] == NYET) begin
        host_split(HOST_A, 1'b0, 2, 2, OUT, address_of[HOST_A][2], 1, 1'b1,
                   data_packet(host_out_toggle[HOST_A][address_of[HOST_A][2]][1], pattern(2, 8, 0)), refused, refused_got);
        u_checks.check(refused_got && refused.size() == 1 && refused[0] == NAK,
                       "a repeated start split is refused while the handover is pending");
        #(2000.0);
        continue;
      end
      break;
    end
    u_checks.check(got && packet_good(answer) && is_data_pid(answer[0]), $sformatf("bulk complete split answered %s", show(answer)));
    forever begin
      host_split(HOST_A, 1'b1, 2, 3, IN, address_of[HOST_A][2], 3, 1'b0, nothing(), answer, got);
      if (got && answer.size() == 1 && answer[0] == NYET) begin
        #(3000.0);
        continue;
      end
      break;
    end
    u_checks.check(got && packet_good(answer) && is_data_pid(answer[0]),
                   $sformatf("interrupt complete split answered %s", show(answer)));
    if (got && packet_good(answer)) begin
      u_checks.check_bytes(payload_of(answer), device_interrupt_payload(2, serial), "interrupt data held over the handover");
    end
    ready = $realtime;

    // The pending request was made above, so only the wait and the attach remain
    pending[2] = 1'b0;
    handover_wait(HOST_B, 2, ready, microframes);

    // The complete split of the refused periodic split comes from a host that no longer owns the port
    host_split(HOST_A, 1'b1, 2, 3, IN, address_of[HOST_A][2], 3, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ERR,
                   $sformatf("host A's complete split after the switch answered %s, not ERR", got ? show(answer) : "nothing"));

    // Host B enumerates the full-speed device from the cache, through its own splits
    enumerate_device(HOST_B, 2, address_of[HOST_B][2]);
    split_bulk_out(HOST_B, 2, address_of[HOST_B][2], pattern(2000, 64, 0));
    split_in(HOST_B, 2, address_of[HOST_B][2], 2);

    // Host B abandons a split, so host A's request waits eight microframes and then proceeds
    host_split(HOST_B, 1'b0, 2, 2, IN, address_of[HOST_B][2], 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK, "host B's start split accepted");
    ready = $realtime + 8.0 * 125000.0;
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 3));
    u_checks.check(pending[2], "handover of port 3 back to host A refused");

    // While it waits, host A enumerates its full-speed devices on ports 1 and 2 through their own
    // translators and moves bulk and interrupt data through both
    enumerate_order(HOST_A, '{0, 1});
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 2; p++) begin
        split_bulk_out(HOST_A, p, address_of[HOST_A][p], pattern(2400 + 10 * p + i, 40 + 24 * i, i));
        split_in(HOST_A, p, address_of[HOST_A][p], 2);
        split_in(HOST_A, p, address_of[HOST_A][p], 3);
      end
    end
    split_overlap(HOST_A, 0, address_of[HOST_A][0]);
    split_overlap(HOST_A, 1, address_of[HOST_A][1]);
    u_checks.check(u_device1.foreign_tokens == 0 && u_device2.foreign_tokens == 0,
                   "ports 1 and 2 saw tokens of other devices");
    pending[2] = 1'b0;
    handover_wait(HOST_A, 2, ready, microframes);
    host_split(HOST_B, 1'b1, 2, 2, IN, address_of[HOST_B][2], 2, 1'b0, nothing(), answer, got);
    u_checks.check(!got || (answer.size() == 1 && answer[0] == ERR) ,
                   $sformatf("a dropped split's complete split answered %s, not ERR", show(answer)));
    quick_return_split();
    u_checks.figure("handover_microframes", handover_worst);
  endtask

  // Port 1 goes to host B at host A's boundary and comes back at host B's boundary 20 us later.
  // Host A's split tracker held the key of device 1's bulk IN before the handover. Host A enables
  // the port again with an emulated reset, starts a split with that key and asks for the handover
  // once more. The switch must wait for the split, whose complete split comes after host A's next
  // boundary and must return the device's data.
  task automatic quick_return_split();
    int     microframes;
    int     address;
    int     serial;
    int     result;
    bytes_t answer;
    bytes_t data;
    bit     got;
    real    boundary_a;
    real    boundary_b;
    real    acknowledged;

    address = address_of[HOST_A][0];
    split_in(HOST_A, 0, address, 2);

    // Away at host A's boundary and back at host B's next one
    if (u_host_a.next_sof_time - $realtime < 15000.0) #(u_host_a.next_sof_time + 1000.0 - $realtime);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
    boundary_a = u_host_a.next_sof_time;
    boundary_b = u_host_b.next_sof_time;
    while (boundary_b < boundary_a) boundary_b += u_host_b.sof_period;
    #(boundary_a + 1500.0 - $realtime);
    model_handover_switch(0);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
    acknowledged = $realtime;
    handover_wait(HOST_A, 0, acknowledged, microframes);
    u_checks.judge(acknowledged < boundary_b - 1000.0 && switch_time[0] - boundary_a < 25000.0,
                   $sformatf("port 1 to host B at %0.0f ns and back to host A at %0.0f ns, %0.1f us later",
                             boundary_a, switch_time[0], (switch_time[0] - boundary_a) / 1000.0));

    // Enabled again, the device keeps its address behind the cache's answers
    reset_port(HOST_A, 0);
    device_control(HOST_A, 0, 0, setup_bytes(8'h00, REQ_SET_ADDRESS, address, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, "host A: SET_ADDRESS to port 1 after its return");
    model_set_address(0, address);

    // The same key once more, held across host A's boundary while a handover is pending
    serial = device_bulk_in_sent(0);
    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("host A: start split to port 1 after its return answered %s", show(answer)));
    if (u_host_a.next_sof_time - $realtime < 10000.0) #(u_host_a.next_sof_time + 1000.0 - $realtime);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
    boundary_a = u_host_a.next_sof_time;
    #(boundary_a + 3000.0 - $realtime);
    hub(HOST_A, vendor_in(VENDOR_GET_OWNER, 0, 0));
    complete_split(HOST_A, 0, 2, IN, address, 2, answer, got);
    u_checks.judge(got && packet_good(answer) && answer.size() > 2 && answer[0] == host_in_toggle[HOST_A][address][2]
                   && same(payload_of(answer), device_bulk_in_payload(0, serial)),
                   $sformatf("port 1: split of the same key completed after host A's boundary at %0.0f ns with %0d bytes in PID %02h",
                             boundary_a, answer.size() > 2 ? answer.size() - 3 : 0, answer.size() > 0 ? answer[0] : 0));
    if (got && packet_good(answer)) begin
      host_in_toggle[HOST_A][address][2] = host_in_toggle[HOST_A][address][2] == DATA0 ? DATA1 : DATA0;
    end
  endtask

  // Handover already requested: wait for the new owner to see the attach
  task automatic do_handover_wait(input int taking, input int p, input real ready_after, output int microframes);
    real         seen;
    real         change;
    logic [31:0] after;
    int          releasing;
    releasing = 1 - taking;
    microframes = 99;
    pending[p] = 1'b1;
    after = 32'h0;
    after[STATUS_POWER]           = !overcurrent[p];
    after[STATUS_CONNECTION]      = connected[p] && !overcurrent[p];
    after[STATUS_OVERCURRENT]     = overcurrent[p];
    after[16 + CHANGE_CONNECTION] = 1'b1;
    wait_port_status(taking, p, after, 1.5e6, seen);
    if (seen < 0) handover_missing(p);
    model_handover_switch(p);
    change = boundary_after(releasing, ready_after, reset_release_time);
    switch_time[p] = change;
    u_checks.check(seen > change - 2000.0, $sformatf("port %0d switched at %0.0f ns, before the boundary at %0.0f ns",
                                                     p + 1, seen, change));
    microframes = taking == HOST_A ? u_host_a.microframes_between(change, seen)
                                   : u_host_b.microframes_between(change, seen);
    u_checks.note($sformatf("port %0d to %s: %0d microframes", p + 1, host_name(taking), microframes));
    if (microframes > handover_worst) handover_worst = microframes;
    u_checks.check(microframes <= 2, $sformatf("port %0d: %0d microframes to the new owner", p + 1, microframes));
    check_port_status(releasing, p);
    hub(taking, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    hub(releasing, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
  endtask

  // --------------------------------------------------------------------------
  // Run: disconnect and overcurrent after a handover
  // --------------------------------------------------------------------------

  task automatic run_handover_reconnect();
    int  microframes;
    real seen;
    logic [31:0] after;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(90000.0, 30000.0);
    enumerate_ports(3'b100);
    handover(HOST_A, 2, 0.0, microframes);

    // Host A enumerates port 1 while host B works on port 3
    fork
      enumerate_ports(3'b001);
      begin
        enumerate_device(HOST_B, 2, address_of[HOST_B][2]);
        bulk_out(HOST_B, 2, address_of[HOST_B][2], pattern(2100, 64, 0));

        // A new device on port 3: a real reset and its own descriptors
        plug(2, 1'b0);
        model_disconnect(2);
        wait_change(HOST_B, 2, 60000.0, seen);
        check_port_status(HOST_B, 2);
        hub(HOST_B, port_feature(1'b0, 2, FEATURE_C_PORT_CONNECTION));
        u_device3.identity = 9;
        attach_device(2);
        enumerate_device(HOST_B, 2, 5);
        address_of[HOST_B][2] = 5;
        bulk_out(HOST_B, 2, 5, pattern(2200, 128, 0));
        bulk_in(HOST_B, 2, 5);
      end
    join

    // Overcurrent on port 1 right after its handover, inside the emulation window that host A's
    // enumeration opened, then another device there
    handover(HOST_A, 0, 0.0, microframes);
    overcurrent_n[1] = 1'b0;
    model_overcurrent(0);
    wait_change(HOST_B, 0, 60000.0, seen);
    #(2000.0);
    u_checks.check_value(port_power[1], 1'b0, "port 1 power drops on overcurrent");
    plug(0, 1'b0);
    model_disconnect(0);
    #(5000.0);
    overcurrent_n[1] = 1'b1;
    model_overcurrent_gone(0);
    hub(HOST_B, port_feature(1'b0, 0, FEATURE_C_PORT_OVER_CURRENT));
    hub(HOST_B, port_feature(1'b0, 0, FEATURE_C_PORT_CONNECTION));
    check_port_status(HOST_B, 0);
    u_device1.identity = 10;
    hub(HOST_B, port_feature(1'b1, 0, FEATURE_PORT_POWER));
    #(2000.0);
    u_checks.check_value(port_power[1], 1'b1, "port 1 powered again by its new owner");
    attach_device(0);
    enumerate_device(HOST_B, 0, 7);
    bulk_out(HOST_B, 0, 7, pattern(2300, 128, 0));
    bulk_in(HOST_B, 0, 7);
    u_checks.figure("handover_microframes", handover_worst);
  endtask


  // --------------------------------------------------------------------------
  // Procedure servers
  // --------------------------------------------------------------------------

  // Each heavy procedure is called from many places, so it runs in one server process per host
  // and tier, reached through the short tasks below; tier 2 calls tier 1, never itself.
  // Callers wait on one shared counter, because every distinct wait costs a trigger at each step.
  // Status polls run in a third server of their own, which calls no other, so that a host's
  // other requests go on while one of its ports is in reset.
  localparam int OP_HUB            = 1;
  localparam int OP_STATUS_WAIT    = 2;
  localparam int OP_CHANGE_WAIT    = 3;
  localparam int OP_BULK_OUT       = 4;
  localparam int OP_BULK_IN        = 5;
  localparam int OP_SPLIT_OUT      = 6;
  localparam int OP_SPLIT_IN       = 7;
  localparam int OP_SCORE          = 8;
  localparam int OP_ENUMERATE      = 11;
  localparam int OP_ATTACH         = 12;
  localparam int OP_HANDOVER       = 13;
  localparam int OP_HANDOVER_WAIT  = 14;
  localparam int OP_ENUMERATE_HUB  = 15;
  localparam int OP_POWER          = 16;

  localparam int STATUS_TIER      = 2;

  int          op[3][2]            = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int          server_ticket[3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int          server_turn[3][2]   = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int          op_finished         = 0;
  int          arg_int[3][2][4];
  bytes_t      arg_bytes[3][2];
  logic [31:0] arg_word[3][2];
  real         arg_real[3][2][2];
  int          ret_int[3][2];
  bytes_t      ret_bytes[3][2];
  real         ret_real[3][2];
  longint      ret_long[3][2][2];

  // Servers take their callers in order of arrival, as the host models do. Callers wait on one
  // counter of passed turns, because an event control cannot name an element by a variable index.
  int turns_passed = 0;

  // Servers wait on one counter of posted work, as every event control costs the scheduler a
  // step at each evaluation
  int op_posted = 0;

  function automatic void post(input int tier, input int h, input int kind);
    op[tier][h] = kind;
    op_posted++;
  endfunction

  function automatic void pass_turn(input int tier, input int h);
    server_turn[tier][h]++;
    turns_passed++;
  endfunction

  task automatic claim(input int tier, input int h);
    int mine;
    mine = server_ticket[tier][h];
    server_ticket[tier][h]++;
    while (server_turn[tier][h] != mine) @(turns_passed);
  endtask

  task automatic serve(input int tier, input int h, input int kind);
    post(tier, h, kind);
    while (op[tier][h] != 0) @(op_finished);
    pass_turn(tier, h);
  endtask

  for (genvar g = 0; g < 2; g++) begin : g_server
    initial begin
      forever begin
        while (op[0][g] == 0) @(op_posted);
        case (op[0][g])
          OP_HUB:         do_hub_request(g, arg_bytes[0][g], ret_int[0][g], ret_bytes[0][g]);
          OP_CHANGE_WAIT: do_wait_change(g, arg_int[0][g][0], arg_real[0][g][0], ret_real[0][g]);
          OP_BULK_OUT:    do_bulk_out(g, arg_int[0][g][0], arg_int[0][g][1], arg_bytes[0][g]);
          OP_BULK_IN:     do_bulk_in(g, arg_int[0][g][0], arg_int[0][g][1]);
          OP_SPLIT_OUT:   do_split_bulk_out(g, arg_int[0][g][0], arg_int[0][g][1], arg_bytes[0][g]);
          OP_SPLIT_IN:    do_split_in(g, arg_int[0][g][0], arg_int[0][g][1], arg_int[0][g][2]);
          OP_SCORE:       do_score(arg_int[0][g][0], arg_int[0][g][1], arg_int[0][g][2], arg_real[0][g][0],
                                   arg_real[0][g][1], ret_long[0][g][0], ret_long[0][g][1], ret_real[0][g],
                                   arg_int[0][g][3] != 0);
          default: ;
        endcase
        op[0][g] = 0;
        op_finished++;
      end
    end

    initial begin
      forever begin
        while (op[1][g] == 0) @(op_posted);
        case (op[1][g])
          OP_ENUMERATE:     do_enumerate_device(g, arg_int[1][g][0], arg_int[1][g][1]);
          OP_ATTACH:        do_attach_device(arg_int[1][g][0]);
          OP_HANDOVER:      do_handover(g, arg_int[1][g][0], arg_real[1][g][0], ret_int[1][g]);
          OP_HANDOVER_WAIT: do_handover_wait(g, arg_int[1][g][0], arg_real[1][g][0], ret_int[1][g]);
          OP_ENUMERATE_HUB: do_enumerate_hub(g, arg_int[1][g][0], arg_int[1][g][1]);
          OP_POWER:         do_power_ports(g);
          default: ;
        endcase
        op[1][g] = 0;
        op_finished++;
      end
    end

    initial begin
      forever begin
        while (op[STATUS_TIER][g] == 0) @(op_posted);
        do_wait_port_status(g, arg_int[STATUS_TIER][g][0], arg_word[STATUS_TIER][g], arg_real[STATUS_TIER][g][0],
                            ret_real[STATUS_TIER][g]);
        op[STATUS_TIER][g] = 0;
        op_finished++;
      end
    end
  end

  // Tier 1
  task automatic hub_request(input int h, input bytes_t setup, output int result, output bytes_t data);
    claim(0, h);
    arg_bytes[0][h] = setup;
    post(0, h, OP_HUB);
    while (op[0][h] != 0) @(op_finished);
    result = ret_int[0][h];
    data   = ret_bytes[0][h];
    pass_turn(0, h);
  endtask

  task automatic wait_port_status(input int h, input int p, input logic [31:0] after, input real timeout,
                                  output real seen_at);
    claim(STATUS_TIER, h);
    arg_int[STATUS_TIER][h][0]  = p;
    arg_word[STATUS_TIER][h]    = after;
    arg_real[STATUS_TIER][h][0] = timeout;
    post(STATUS_TIER, h, OP_STATUS_WAIT);
    while (op[STATUS_TIER][h] != 0) @(op_finished);
    seen_at = ret_real[STATUS_TIER][h];
    pass_turn(STATUS_TIER, h);
  endtask

  task automatic wait_change(input int h, input int p, input real timeout, output real seen_at);
    claim(0, h);
    arg_int[0][h][0]  = p;
    arg_real[0][h][0] = timeout;
    post(0, h, OP_CHANGE_WAIT);
    while (op[0][h] != 0) @(op_finished);
    seen_at = ret_real[0][h];
    pass_turn(0, h);
  endtask

  task automatic bulk_out(input int h, input int p, input int address, input bytes_t payload);
    claim(0, h);
    arg_int[0][h][0] = p;
    arg_int[0][h][1] = address;
    arg_bytes[0][h]  = payload;
    serve(0, h, OP_BULK_OUT);
  endtask

  task automatic bulk_in(input int h, input int p, input int address);
    claim(0, h);
    arg_int[0][h][0] = p;
    arg_int[0][h][1] = address;
    serve(0, h, OP_BULK_IN);
  endtask

  task automatic split_bulk_out(input int h, input int p, input int address, input bytes_t payload);
    claim(0, h);
    arg_int[0][h][0] = p;
    arg_int[0][h][1] = address;
    arg_bytes[0][h]  = payload;
    serve(0, h, OP_SPLIT_OUT);
  endtask

  task automatic split_in(input int h, input int p, input int address, input int endpoint);
    claim(0, h);
    arg_int[0][h][0] = p;
    arg_int[0][h][1] = address;
    arg_int[0][h][2] = endpoint;
    serve(0, h, OP_SPLIT_IN);
  endtask

  task automatic score(input int k, input int d, input int port, input real start, input real finish,
                       inout longint offered, inout longint delivered, inout real worst, input bit report);
    claim(0, HOST_A);
    arg_int[0][HOST_A][0]  = k;
    arg_int[0][HOST_A][1]  = d;
    arg_int[0][HOST_A][2]  = port;
    arg_int[0][HOST_A][3]  = report;
    arg_real[0][HOST_A][0] = start;
    arg_real[0][HOST_A][1] = finish;
    ret_long[0][HOST_A][0] = offered;
    ret_long[0][HOST_A][1] = delivered;
    ret_real[0][HOST_A]    = worst;
    post(0, HOST_A, OP_SCORE);
    while (op[0][HOST_A] != 0) @(op_finished);
    offered   = ret_long[0][HOST_A][0];
    delivered = ret_long[0][HOST_A][1];
    worst     = ret_real[0][HOST_A];
    pass_turn(0, HOST_A);
  endtask

  // Tier 2
  task automatic enumerate_device(input int h, input int p, input int address);
    claim(1, h);
    arg_int[1][h][0] = p;
    arg_int[1][h][1] = address;
    serve(1, h, OP_ENUMERATE);
  endtask

  task automatic attach_device(input int p);
    int h;
    h = owner[p];
    claim(1, h);
    arg_int[1][h][0] = p;
    serve(1, h, OP_ATTACH);
  endtask

  task automatic handover(input int requester, input int p, input real ready_after, output int microframes);
    claim(1, requester);
    arg_int[1][requester][0]  = p;
    arg_real[1][requester][0] = ready_after;
    post(1, requester, OP_HANDOVER);
    while (op[1][requester] != 0) @(op_finished);
    microframes = ret_int[1][requester];
    pass_turn(1, requester);
  endtask

  task automatic handover_wait(input int taking, input int p, input real ready_after, output int microframes);
    claim(1, taking);
    arg_int[1][taking][0]  = p;
    arg_real[1][taking][0] = ready_after;
    post(1, taking, OP_HANDOVER_WAIT);
    while (op[1][taking] != 0) @(op_finished);
    microframes = ret_int[1][taking];
    pass_turn(1, taking);
  endtask

  task automatic enumerate_hub(input int h, input int address, input int reset_microframes);
    claim(1, h);
    arg_int[1][h][0] = address;
    arg_int[1][h][1] = reset_microframes;
    serve(1, h, OP_ENUMERATE_HUB);
  endtask

  task automatic power_ports(input int h);
    claim(1, h);
    serve(1, h, OP_POWER);
  endtask

  // --------------------------------------------------------------------------
  // Link protocol faults
  // --------------------------------------------------------------------------

  function automatic int phy_faults(input int k);
    case (k)
      0:       return u_host_a.u_phy.faults;
      1:       return u_host_b.u_phy.faults;
      2:       return u_device1.u_phy.faults;
      3:       return u_device2.u_phy.faults;
      default: return u_device3.u_phy.faults;
    endcase
  endfunction

  // Every ULPI fault a PHY saw in the run fails it, the drive after DIR rose among them
  task automatic link_protocol_checks();
    for (int k = 0; k < 5; k++) begin
      u_checks.check_value(phy_faults(k), 0, $sformatf("ULPI port %0d: link protocol faults", k));
    end

    // test=idle judges the SOFs in a handed-over port's first real reset, and the other runs
    // report them
    if (u_device1.reset_sofs + u_device2.reset_sofs + u_device3.reset_sofs > 0) begin
      u_checks.note($sformatf("SOFs received in a real port reset after the chirp: %0d, %0d and %0d on ports 1 to 3",
                              u_device1.reset_sofs, u_device2.reset_sofs, u_device3.reset_sofs));
    end
    // USB keeps a low-speed device awake with keep-alives, and section 7.5 of the Interface
    // Specification names SOFs only for full-speed ports
    if (u_device1.low_speed_sofs + u_device2.low_speed_sofs + u_device3.low_speed_sofs > 0) begin
      u_checks.note($sformatf("SOF packets received by a low-speed device: %0d, %0d and %0d on ports 1 to 3",
                              u_device1.low_speed_sofs, u_device2.low_speed_sofs, u_device3.low_speed_sofs));
    end
    u_checks.check_value(u_host_a.unsolicited + u_host_b.unsolicited, 0, "packets the hosts did not ask for");

    u_answer_time.report(u_checks.test);
    u_checks.judge(u_answer_time.late == 0 && u_answer_time.answers > 0, u_answer_time.summary());
  endtask

  // --------------------------------------------------------------------------
  // Run: first SETUP after a start-up with DIR held low
  // --------------------------------------------------------------------------

  // DIR rises at each ULPI port, and the counts when a silent stretch began
  int dir_rises[5]        = '{0, 0, 0, 0, 0};
  int dir_rises_before[5] = '{0, 0, 0, 0, 0};
  int reads_before[5]     = '{0, 0, 0, 0, 0};

  always @(posedge ua_dir) dir_rises[0]++;
  always @(posedge ub_dir) dir_rises[1]++;
  always @(posedge d1_dir) dir_rises[2]++;
  always @(posedge d2_dir) dir_rises[3]++;
  always @(posedge d3_dir) dir_rises[4]++;

  task automatic mark_silence();
    for (int k = 0; k < 5; k++) begin
      dir_rises_before[k] = dir_rises[k];
      reads_before[k]     = phy_reads(k);
    end
  endtask

  // Host h sends GET_DESCRIPTOR (device) 20 us after the last start-up write, with no DIR at the
  // ports in silent since the reset. The first SETUP must be acknowledged, since a host that
  // retries it after its timeout hides a port that was not yet present.
  task automatic silent_first_setup(input int h, input bit [4:0] silent, input real since, input real written);
    int     sent_before;
    int     answers_before;
    int     setups;
    bit     quiet;
    real    setup_time;
    real    answer_time;
    bytes_t packet;
    bytes_t first_answer;

    if (written + 20000.0 > $realtime) #(written + 20000.0 - $realtime);
    quiet = 1'b1;
    // The link's own register reads turn the bus around, so only DIR beyond them breaks the silence
    for (int k = 0; k < 5; k++) begin
      if (silent[k] && dir_rises[k] - dir_rises_before[k] != phy_reads(k) - reads_before[k]) quiet = 1'b0;
    end
    sent_before    = rx_count(h);
    answers_before = tx_count(h);
    hub(h, get_descriptor(1, 18));

    setups = 0;
    for (int i = sent_before; i < rx_count(h); i++) begin
      packet = rx_packet(h, i);
      if (packet[0] == SETUP) setups++;
    end
    setup_time   = rx_count(h) > sent_before ? rx_time(h, sent_before) : -1.0;
    first_answer = tx_count(h) > answers_before ? tx_packet(h, answers_before) : nothing();
    answer_time  = tx_count(h) > answers_before ? tx_time(h, answers_before) : -1.0;
    u_checks.judge(quiet && setups == 1 && same(first_answer, handshake(ACK)),
                   $sformatf("%s: last start-up write at %0.0f ns, %s since %0.0f ns, SETUP at %0.0f ns, %0d SETUP sent, first answer %s at %0.1f ns",
                             host_name(h), written, quiet ? "no DIR beyond register reads" : "DIR seen", since, setup_time, setups,
                             show(first_answer), answer_time));
  endtask

  task automatic run_silent_startup();
    int  resets_before;
    int  writes_before[5];
    real since;
    real released;
    real written;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();

    // Port ua reset by host B while host A and its PHY stay silent
    resets_before    = phy_resets(0);
    writes_before[0] = phy_writes(0);
    since            = $realtime;
    mark_silence();
    hub(HOST_B, vendor_out(VENDOR_DOMAIN_RESET, 0, 0));
    wait_link_restart(0, resets_before, writes_before[0], 20000.0, released);
    check_startup(0, writes_before[0], 100.0);
    silent_first_setup(HOST_A, 5'b00001, since, phy_write_time(0, writes_before[0]));

    // rst_n with every PHY silent until the first SETUP of each host
    for (int k = 0; k < 5; k++) writes_before[k] = phy_writes(k);
    since = $realtime;
    mark_silence();
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    core_release_time  = $realtime;
    for (int k = 0; k < 5; k++) check_startup(k, writes_before[k], 3000.0);
    u_checks.check_value(port_power, 3'b000, "port power after the chip reset");
    model_reset();
    status_toggle[HOST_A] = DATA0;
    status_toggle[HOST_B] = DATA0;

    written = 0.0;
    for (int k = 0; k < 5; k++) begin
      real last_write;
      last_write = phy_write_time(k, writes_before[k] + (k < 2 ? 0 : 1));
      if (last_write > written) written = last_write;
    end
    fork
      silent_first_setup(HOST_A, 5'b11111, since, written);
      silent_first_setup(HOST_B, 5'b11111, since, written);
    join
  endtask

  // --------------------------------------------------------------------------
  // Run: low-speed EOPs reported as SE0
  // --------------------------------------------------------------------------

  // Two low-speed bit times of SE0
  localparam int LOW_SPEED_EOP_CYCLES = 80;

  // Port 3's low-speed device is enumerated, and from then on its PHY reports every EOP, of a
  // keep-alive or of the device's own packet, as SE0 and J 80 cycles later. USB 2.0 takes a
  // disconnect only after 2.0 us of SE0, so the device must stay connected and enabled.
  task automatic run_low_speed_eop();
    int          keep_alives;
    int          reports;
    int          result;
    bytes_t      data;
    logic [31:0] word;
    real         from;

    u_device3.capability     = SPEED_LOW;
    u_device3.identity       = 11;
    u_host_a.split_packet[3] = 8;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    attach_device(2);
    enumerate_device(HOST_A, 2, LOW_SPEED_ADDRESS);

    // An interrupt IN for a device EOP, then 3 ms of keep-alives, enough for the fault that
    // took the first EOP and short enough for the mutant runs
    u_device3.u_phy.eop_se0_cycles = LOW_SPEED_EOP_CYCLES;
    keep_alives = u_device3.u_phy.keep_alives;
    reports     = u_device3.u_phy.eop_reports;
    from        = $realtime;
    split_in(HOST_A, 2, LOW_SPEED_ADDRESS, 3);
    #(from + 3.0e6 - $realtime);
    keep_alives = u_device3.u_phy.keep_alives - keep_alives;
    reports     = u_device3.u_phy.eop_reports - reports;
    u_checks.judge(keep_alives >= 2 && reports >= keep_alives + 1,
                   $sformatf("port 3: %0d keep-alives and %0d EOPs shown as SE0 for %0d cycles in 3 ms from %0.0f ns",
                             keep_alives, reports, LOW_SPEED_EOP_CYCLES, from));

    host_control(HOST_A, hub_address[HOST_A], port_get_status(2), nothing(), result, data);
    word = data.size() == 4 ? {data[3], data[2], data[1], data[0]} : 32'hFFFF_FFFF;
    u_checks.judge(result == RESULT_OK && word[STATUS_CONNECTION] && !word[16 + CHANGE_CONNECTION]
                   && word == port_status(HOST_A, 2),
                   $sformatf("port 3: GET_STATUS after the EOPs reads %08h, expected %08h with CONNECTION 1 and C_CONNECTION 0",
                             word, port_status(HOST_A, 2)));
  endtask

  // --------------------------------------------------------------------------
  // Run: a full-speed answer longer than the translator's window
  // --------------------------------------------------------------------------

  // Host A holds a bulk IN on port 3's full-speed device and stays silent until the device's
  // 64 bytes of 0xFF have passed, so that no owner entry opens the translator during the answer.
  // The answer outlasts the 4,096-cycle window, which opens before the token reaches the pads.
  task automatic long_answer_in(input int address);
    bytes_t answer;
    bit     got;
    int     serial;
    int     sent;
    int     first;
    int     host_packets;
    int     sofs;
    int     token_at;
    int     ack_at;
    real    token_time;
    real    data_end;
    real    limit;

    serial       = device_bulk_in_sent(2);
    sent         = device_packets_sent(2);
    first        = tx_count(4);
    sofs         = u_device3.sofs;
    host_split(HOST_A, 1'b0, 2, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("host A: start split of the long IN answered %s", got ? show(answer) : "nothing"));
    if (!(got && answer.size() == 1 && answer[0] == ACK)) return;
    host_packets = rx_count(0);

    // Device answer to its last byte
    limit = $realtime + 200000.0;
    while (device_packets_sent(2) == sent && $realtime < limit) @(posedge d3_clk);
    data_end = $realtime;
    u_checks.check(device_packets_sent(2) > sent, "port 3: the device never answered the long IN");
    #(5000.0);

    // Token and the translator's ACK at the d3 pads
    token_at = -1;
    ack_at   = -1;
    for (int i = first; i < tx_count(4); i++) begin
      if (token_at < 0 && tx_packet(4, i).size() == 3 && tx_packet(4, i)[0] == IN) token_at = i;
      if (token_at >= 0 && tx_time(4, i) > data_end - 1000.0 && same(tx_packet(4, i), handshake(ACK))) ack_at = i;
    end
    token_time = token_at >= 0 ? tx_time(4, token_at) : data_end;
    u_checks.judge(token_at >= 0 && data_end - token_time > cycles(4096),
                   $sformatf("port 3: 64-byte answer ended %0.1f us after the IN token at the pads, window %0.1f us",
                             (data_end - token_time) / 1000.0, cycles(4096) / 1000.0));
    u_checks.check(rx_count(0) == host_packets && u_device3.sofs == sofs,
                   "host A or a frame start reached the hub during the long answer");
    u_checks.judge(ack_at >= 0 && device_bulk_in_sent(2) == serial + 1,
                   $sformatf("port 3: ACK of the long answer at ulpi_d3_data %s, acknowledged INs %0d of %0d",
                             ack_at >= 0 ? $sformatf("at %0.0f ns", tx_time(4, ack_at)) : "missing",
                             device_bulk_in_sent(2) - serial, 1));

    // Complete split with the whole packet
    complete_split(HOST_A, 2, 2, IN, address, 2, answer, got);
    u_checks.judge(got && answer.size() == 67 && packet_good(answer) && answer[0] == host_in_toggle[HOST_A][address][2]
                   && same(payload_of(answer), device_bulk_in_payload(2, serial)),
                   $sformatf("host A: complete split returned %0d bytes in PID %02h, CRC16 %s, expected 64 in PID %02h",
                             got && answer.size() > 2 ? answer.size() - 3 : 0, got && answer.size() > 0 ? answer[0] : 0,
                             got && packet_good(answer) ? "good" : "bad", host_in_toggle[HOST_A][address][2]));
    if (got && packet_good(answer)) begin
      host_in_toggle[HOST_A][address][2] = host_in_toggle[HOST_A][address][2] == DATA0 ? DATA1 : DATA0;
    end
  endtask

  task automatic run_split_long_answer();
    u_device3.capability = SPEED_FULL;
    u_device3.in_length  = 64;
    u_device3.in_kind    = 1;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    enumerate_ports(3'b100);
    for (int i = 0; i < 2; i++) long_answer_in(address_of[HOST_A][2]);
  endtask

  // --------------------------------------------------------------------------
  // Run: drop of held splits while the releasing host is silent
  // --------------------------------------------------------------------------

  // Host A leaves a bulk IN and a bulk OUT of port 1's full-speed device done and held in both
  // non-periodic slots, stops its SOFs and hands the port to host B. Only its timer marks the
  // boundaries, so the drop at the eighth comes with no host entry. The two splits differ in
  // endpoint, since a host keeps one transaction per endpoint.
  task automatic run_handover_drop();
    int     microframes;
    int     serial;
    int     previous;
    int     result;
    int     host_packets;
    real    acknowledged;
    real    ready;
    real    change;
    real    limit;
    bytes_t answer;
    bytes_t payload;
    bit     got;

    u_device1.capability = SPEED_FULL;
    u_device1.in_length  = 64;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    start_sofs_at(30000.0, 50000.0);
    enumerate_ports(3'b001);

    // Both slots held with the device's answers
    serial   = device_bulk_in_sent(0);
    previous = device_bulk_out_count(0);
    payload  = pattern(3100, 64, 0);
    host_split(HOST_A, 1'b0, 0, 2, IN, address_of[HOST_A][0], 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK, "host A: bulk IN start split to port 1 accepted");
    host_split(HOST_A, 1'b0, 0, 2, OUT, address_of[HOST_A][0], 1, 1'b1,
               data_packet(host_out_toggle[HOST_A][address_of[HOST_A][0]][1], payload), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ACK, "host A: bulk OUT start split to port 1 accepted");
    limit = $realtime + 300000.0;
    while (!(device_bulk_in_sent(0) > serial && device_bulk_out_count(0) > previous) && $realtime < limit) #(1000.0);
    u_checks.judge(device_bulk_in_sent(0) == serial + 1 && device_bulk_out_count(0) == previous + 1,
                   $sformatf("port 1: the device answered both held splits, IN %0d and OUT %0d",
                             device_bulk_in_sent(0) - serial, device_bulk_out_count(0) - previous));

    // Host A silent from its request on
    u_host_a.sof_enable = 1'b0;
    #(10000.0);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 1));
    acknowledged = $realtime;
    host_packets = rx_count(0);
    ready        = acknowledged + 8.0 * cycles(MICROFRAME_CYCLES);
    change       = boundary_after(HOST_A, ready, reset_release_time);
    if (change - 10000.0 > $realtime) #(change - 10000.0 - $realtime);
    pending[0] = 1'b0;

    // The run's watchdog ends after the 1.5 ms that this wait allows, so that a switch that never
    // comes is reported as a missing handover and not as a hang
    handover_wait(HOST_B, 0, ready, microframes);
    u_checks.judge(rx_count(0) == host_packets || rx_time(0, host_packets) > switch_time[0],
                   $sformatf("host A sent nothing from its request at %0.0f ns to the switch at %0.0f ns",
                             acknowledged, switch_time[0]));

    // Host B's first control start split after its port reset
    reset_port(HOST_B, 0);
    host_split(HOST_B, 1'b0, 0, 0, SETUP, 0, 0, 1'b1, data_packet(DATA0, get_descriptor(1, 64)), answer, got);
    u_checks.judge(got && answer.size() == 1 && answer[0] == ACK,
                   $sformatf("host B: first control start split to port 1 after the drop answered %s",
                             got ? show(answer) : "nothing"));
    if (got && answer.size() == 1 && answer[0] == ACK) begin
      complete_split(HOST_B, 0, 0, SETUP, 0, 0, answer, got);
      u_checks.check(got && answer.size() == 1 && answer[0] == ACK,
                     $sformatf("host B: setup stage to port 1 completed with %s", got ? show(answer) : "nothing"));
      split_stage(HOST_B, 0, 0, IN, 0, 0, 1'b0, nothing(), answer, result);
      u_checks.check(result == RESULT_OK && packet_good(answer) && answer[0] == DATA1
                     && same(payload_of(answer), device_descriptor(0)),
                     $sformatf("host B: device descriptor of port 1 answered %s", show(answer)));
      split_stage(HOST_B, 0, 0, OUT, 0, 0, 1'b1, data_packet(DATA1, nothing()), answer, result);
      u_checks.check(result == RESULT_OK && answer.size() == 1 && answer[0] == ACK,
                     $sformatf("host B: status stage to port 1 answered %s", show(answer)));
    end

    // Host A's held IN is gone with the port
    host_split(HOST_A, 1'b1, 0, 2, IN, address_of[HOST_A][0], 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && answer.size() == 1 && answer[0] == ERR,
                   $sformatf("host A: complete split of its dropped IN answered %s, not ERR", got ? show(answer) : "nothing"));
  endtask

  // --------------------------------------------------------------------------
  // Run: events and acknowledges reaching idle control units
  // --------------------------------------------------------------------------

  // Time of the first STP at port k's pad that is still high three ULPI edges later, as only a
  // domain reset holds it
  real reset_stp_time[5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};

  task automatic watch_held_stp(input int k);
    real rise;
    reset_stp_time[k] = -1.0;
    fork
      forever begin
        stp_rise(k);
        rise = $realtime;
        repeat (3) ulpi_edge(k);
        if (stp_level(k)) begin
          reset_stp_time[k] = rise;
          break;
        end
      end
    join_none
  endtask

  // Endpoint 1 of host h polled at a fixed interval until it reports port p. The switch of a
  // pending handover is taken into the model when the report shows it.
  task automatic poll_change(input int h, input int p, input real interval, input real timeout, output real seen_at);
    bytes_t answer;
    bit     got;
    real    limit;
    limit   = $realtime + timeout;
    seen_at = -1.0;
    while ($realtime < limit) begin
      host_in(h, hub_address[h], 1, 1'b1, answer, got);
      u_checks.check(got, $sformatf("%s: no answer from the status change endpoint", host_name(h)));
      if (!got) return;
      if (!(answer.size() == 1 && answer[0] == NAK)) begin
        seen_at = $realtime;
        if (pending[p]) model_handover_switch(p);
        u_checks.check(answer.size() == 4 && packet_good(answer) && answer[0] == status_toggle[h],
                       $sformatf("%s: status change answer %s, expected one byte in PID %02h", host_name(h),
                                 show(answer), status_toggle[h]));
        if (answer.size() != 4) return;
        status_toggle[h] = status_toggle[h] == DATA0 ? DATA1 : DATA0;
        u_checks.check_value(answer[1], change_bitmap(h), $sformatf("%s: status change bitmap", host_name(h)));
        return;
      end
      #(interval);
    end
  endtask

  task automatic run_control_events();
    int           resets_before;
    int           writes_before;
    int           reads_before;
    int           host_packets;
    int           result;
    real          released;
    real          ack_time;
    real          acknowledged;
    real          change;
    real          seen;
    real          setup_time;
    real          nearest;
    real          distance;
    byte unsigned handshake_pid;
    bytes_t       setup;
    bytes_t       answer;
    bytes_t       data;
    bit           got;

    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    u_host_b.sof_first  = 20000.0;
    u_host_b.sof_enable = 1'b1;

    // Domain reset of d2 with no handover pending and no PHY access open
    resets_before = phy_resets(3);
    writes_before = phy_writes(3);
    watch_held_stp(3);
    hub(HOST_A, vendor_out(VENDOR_DOMAIN_RESET, 0, 3));
    ack_time = rx_time(0, rx_count(0) - 1);
    wait_link_restart(3, resets_before, writes_before, 20000.0, released);
    u_checks.judge(reset_stp_time[3] > ack_time && reset_stp_time[3] - ack_time < 1000.0,
                   $sformatf("ULPI port d2: STP of the domain reset rose %0.0f ns after the status stage ACK at the pads",
                             reset_stp_time[3] < 0.0 ? -1.0 : reset_stp_time[3] - ack_time));
    check_startup(3, writes_before, 100.0);

    // PHY_READ whose data stage IN comes 20 us after the SETUP
    hub(HOST_A, vendor_out(VENDOR_PHY_WRITE, {6'h16, 8'h5A}, 2));
    u_checks.check_value(phy_register(2, 6'h16), 8'h5A, "PHY_WRITE reaches the scratch register of d1");
    reads_before = u_device1.u_phy.register_reads;
    setup = vendor_in(VENDOR_PHY_READ, 6'h16, 2);
    host_out(HOST_A, SETUP, hub_address[HOST_A], 0, DATA0, setup, handshake_pid, got);
    u_checks.check(got && handshake_pid == ACK, $sformatf("host A: SETUP of PHY_READ answered %02h", handshake_pid));
    setup_time = $realtime;
    #(20000.0);
    u_checks.judge(u_device1.u_phy.register_reads == reads_before + 1
                   && u_device1.u_phy.read_time[reads_before] < setup_time + 5000.0,
                   $sformatf("ULPI port d1: %0d register reads in the 20 us after the SETUP",
                             u_device1.u_phy.register_reads - reads_before));
    host_in(HOST_A, hub_address[HOST_A], 0, 1'b1, answer, got);
    u_checks.judge(got && same(answer, data_packet(DATA1, '{8'h5A})),
                   $sformatf("host A: first data stage IN of PHY_READ answered %s, expected DATA1 with 5A",
                             got ? show(answer) : "nothing"));
    host_out(HOST_A, OUT, hub_address[HOST_A], 0, DATA1, nothing(), handshake_pid, got);
    u_checks.check(got && handshake_pid == ACK, $sformatf("host A: status stage of PHY_READ answered %02h", handshake_pid));

    // Handover of port 2 from a silent host A, seen by host B's polls 100 us apart
    attach_device(1);
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 2));
    acknowledged = $realtime;
    host_packets = rx_count(0);
    change       = boundary_after(HOST_A, acknowledged, core_release_time);
    poll_change(HOST_B, 1, 100000.0, 400000.0, seen);
    u_checks.judge(seen > change - 2000.0 && u_host_b.microframes_between(change, seen) <= 2,
                   $sformatf("host B: port 2 reported at %0.0f ns, host A's boundary at %0.0f ns, %0d of its microframes",
                             seen, change, seen < 0.0 ? 99 : u_host_b.microframes_between(change, seen)));
    u_checks.check(rx_count(0) == host_packets, "host A sent a packet between its request and the switch");
    if (seen < 0.0) return;

    // No entry of host B near the switch opens its controller
    nearest = 1.0e9;
    foreach (u_host_b.u_phy.rx_first_time[i]) begin
      distance = u_host_b.u_phy.rx_first_time[i] - change;
      if (distance < 0.0) distance = -distance;
      if (distance < nearest) nearest = distance;
    end
    u_checks.judge(nearest > 3000.0, $sformatf("host B: nearest packet %0.1f us from host A's boundary", nearest / 1000.0));

    // Both controllers took the switch
    hub_request(HOST_A, port_get_status(1), result, data);
    u_checks.judge(result == RESULT_OK && data.size() == 4 && data[0][STATUS_CONNECTION] == 1'b0
                   && data[2][CHANGE_CONNECTION] == 1'b1,
                   $sformatf("host A: GET_STATUS port 2 after the switch reads %s", show(data)));
    wait_change(HOST_A, 1, 10000.0, seen);
    check_port_status(HOST_B, 1);
  endtask

  // --------------------------------------------------------------------------
  // Directed runs of the repairs
  // --------------------------------------------------------------------------

  `include "reset_cut_tests.svh"
  `include "split_recovery_tests.svh"
  `include "hub_state_tests.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    string test;
    rst_n         = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    overcurrent_n = 3'b111;
    if (!$value$plusargs("test=%s", test)) test = "enumerate";
    void'($value$plusargs("sof_a_ns=%f", sof_first_a));
    void'($value$plusargs("sof_b_ns=%f", sof_first_b));
    u_checks.test    = test;
    u_checks.started = 1'b1;
    case (test)
      "enumerate":          begin u_checks.watchdog_ns = 3.0e6; run_enumerate();          end
      "workload":           begin u_checks.watchdog_ns = 2.5e6; run_workload();           end
      "idle":               begin u_checks.watchdog_ns = 2.5e6; run_idle();               end
      "latency":            begin u_checks.watchdog_ns = 1.5e6; run_latency();            end
      "sof_jitter":         begin u_checks.watchdog_ns = 2.5e6; run_sof_jitter();         end
      "handover":           begin u_checks.watchdog_ns = 4.0e6; run_handover();           end
      "handover_silent":    begin u_checks.watchdog_ns = 3.0e6; run_handover_silent();    end
      "handover_splits":    begin u_checks.watchdog_ns = 5.0e6; run_handover_splits();    end
      "handover_reconnect": begin u_checks.watchdog_ns = 5.0e6; run_handover_reconnect(); end
      "translator":         begin u_checks.watchdog_ns = 3.0e6; run_translator();         end
      "domain_reset":       begin u_checks.watchdog_ns = 3.0e6; run_domain_reset();       end
      "chip_reset":         begin u_checks.watchdog_ns = 2.5e6; run_chip_reset();         end
      "errors":             begin u_checks.watchdog_ns = 2.0e6; run_errors();             end
      "silent_startup":     begin u_checks.watchdog_ns = 1.0e6;  run_silent_startup();    end
      "low_speed_eop":      begin u_checks.watchdog_ns = 9.0e6;  run_low_speed_eop();     end
      "split_long_answer":  begin u_checks.watchdog_ns = 1.0e6; run_split_long_answer();  end
      "handover_drop":      begin u_checks.watchdog_ns = 3.5e6; run_handover_drop();      end
      "control_events":     begin u_checks.watchdog_ns = 0.8e6; run_control_events();     end
      "reset_cuts":         begin u_checks.watchdog_ns = 2.0e6; run_reset_cuts();         end
      "split_recovery":     begin u_checks.watchdog_ns = 3.0e6; run_split_recovery();     end
      "hub_state":          begin u_checks.watchdog_ns = 3.5e6; run_hub_state();          end
      default: u_checks.fail($sformatf("unknown test %s", test));
    endcase
    link_protocol_checks();
    u_checks.verdict();
  end
endmodule
