  // --------------------------------------------------------------------------
  // hub_state_tests.svh
  // Directed run test=hub_state
  // --------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Remote wakeup and endpoint halt
  // --------------------------------------------------------------------------

  function automatic string bytes_text(input bytes_t data);
    string text;
    text = "";
    foreach (data[i]) begin
      if (i > 0) text = {text, " "};
      text = {text, $sformatf("%02h", data[i])};
    end
    return text;
  endfunction

  // Each request is judged here against the answer it must give, past the reference model
  task automatic feature_request(input int h, input string label, input bytes_t setup, input string expected,
                                 inout string misses);
    int     result;
    bytes_t data;
    string  seen;
    host_control(h, hub_address[h], setup, nothing(), result, data);
    if (result == RESULT_STALL) seen = "STALL";
    else if (result != RESULT_OK) seen = $sformatf("result %0d", result);
    else if (data.size() == 0) seen = "OK";
    else seen = bytes_text(data);
    if (seen != expected) begin
      misses = {misses, $sformatf(" %s %s gave %s, expected %s;", host_name(h), label, seen, expected)};
    end
  endtask

  // IN to the status change endpoint, named by its answer
  task automatic status_endpoint_in(input int h, input string expected, inout string misses);
    bytes_t answer;
    bit     got;
    string  seen;
    host_in(h, hub_address[h], 1, 1'b1, answer, got);
    if (!got) seen = "nothing";
    else if (answer.size() == 1 && answer[0] == STALL) seen = "STALL";
    else if (answer.size() == 1 && answer[0] == NAK) seen = "NAK";
    else seen = bytes_text(answer);
    if (got && answer.size() == 4 && packet_good(answer)) status_toggle[h] = answer[0] == DATA0 ? DATA1 : DATA0;
    if (seen != expected) begin
      misses = {misses, $sformatf(" %s IN to endpoint 1 gave %s, expected %s;", host_name(h), seen, expected)};
    end
  endtask

  task automatic check_remote_wakeup();
    bytes_t get_device;
    bytes_t set_wakeup;
    bytes_t clear_wakeup;
    string  plain;
    string  awake;
    string  misses;
    int     result;
    bytes_t data;

    get_device   = setup_bytes(8'h80, REQ_GET_STATUS, 0, 0, 2);
    set_wakeup   = setup_bytes(8'h00, REQ_SET_FEATURE, 1, 0, 0);
    clear_wakeup = setup_bytes(8'h00, REQ_CLEAR_FEATURE, 1, 0, 0);
    misses       = "";

    // Self-powered bit as the hub reports it now, with remote wakeup added
    host_control(HOST_A, hub_address[HOST_A], get_device, nothing(), result, data);
    if (result == RESULT_OK && data.size() == 2) begin
      plain   = bytes_text(data);
      data[0] = data[0] | 8'h02;
      awake   = bytes_text(data);
    end else begin
      plain = "01 00";
      awake = "03 00";
    end
    if (plain != "01 00") misses = {misses, $sformatf(" host A GET_STATUS device first gave %s;", plain)};

    // Each host's hub keeps its own bit
    feature_request(HOST_B, "GET_STATUS device", get_device, plain, misses);
    feature_request(HOST_A, "SET_FEATURE DEVICE_REMOTE_WAKEUP", set_wakeup, "OK", misses);
    feature_request(HOST_A, "GET_STATUS device after SET_FEATURE", get_device, awake, misses);
    feature_request(HOST_B, "GET_STATUS device after host A's SET_FEATURE", get_device, plain, misses);
    feature_request(HOST_B, "SET_FEATURE DEVICE_REMOTE_WAKEUP", set_wakeup, "OK", misses);
    feature_request(HOST_B, "GET_STATUS device after SET_FEATURE", get_device, awake, misses);
    feature_request(HOST_A, "CLEAR_FEATURE DEVICE_REMOTE_WAKEUP", clear_wakeup, "OK", misses);
    feature_request(HOST_A, "GET_STATUS device after CLEAR_FEATURE", get_device, plain, misses);
    feature_request(HOST_B, "GET_STATUS device after host A's CLEAR_FEATURE", get_device, awake, misses);
    feature_request(HOST_B, "CLEAR_FEATURE DEVICE_REMOTE_WAKEUP", clear_wakeup, "OK", misses);
    feature_request(HOST_B, "GET_STATUS device after CLEAR_FEATURE", get_device, plain, misses);

    u_checks.judge(misses == "", $sformatf("remote wakeup set and cleared on each host's own hub, GET_STATUS device %s then %s:%s",
                                           plain, awake, misses == "" ? " as expected" : misses));
  endtask

  task automatic check_endpoint_halt();
    bytes_t get_endpoint;
    bytes_t set_halt;
    bytes_t clear_halt;
    string  misses;

    get_endpoint = setup_bytes(8'h82, REQ_GET_STATUS, 0, 16'h0081, 2);
    set_halt     = setup_bytes(8'h02, REQ_SET_FEATURE, 0, 16'h0081, 0);
    clear_halt   = setup_bytes(8'h02, REQ_CLEAR_FEATURE, 0, 16'h0081, 0);
    misses       = "";

    // No port has a change yet, so an endpoint that is not halted answers NAK
    feature_request(HOST_A, "SET_FEATURE ENDPOINT_HALT 0x81", set_halt, "OK", misses);
    feature_request(HOST_A, "GET_STATUS endpoint 0x81 after SET_FEATURE", get_endpoint, "01 00", misses);
    status_endpoint_in(HOST_A, "STALL", misses);
    status_endpoint_in(HOST_A, "STALL", misses);
    feature_request(HOST_B, "GET_STATUS endpoint 0x81 after host A's SET_FEATURE", get_endpoint, "00 00", misses);
    status_endpoint_in(HOST_B, "NAK", misses);

    feature_request(HOST_B, "SET_FEATURE ENDPOINT_HALT 0x81", set_halt, "OK", misses);
    feature_request(HOST_B, "GET_STATUS endpoint 0x81 after SET_FEATURE", get_endpoint, "01 00", misses);
    status_endpoint_in(HOST_B, "STALL", misses);

    feature_request(HOST_A, "CLEAR_FEATURE ENDPOINT_HALT 0x81", clear_halt, "OK", misses);
    feature_request(HOST_A, "GET_STATUS endpoint 0x81 after CLEAR_FEATURE", get_endpoint, "00 00", misses);
    status_endpoint_in(HOST_A, "NAK", misses);
    status_endpoint_in(HOST_B, "STALL", misses);

    feature_request(HOST_B, "CLEAR_FEATURE ENDPOINT_HALT 0x81", clear_halt, "OK", misses);
    feature_request(HOST_B, "GET_STATUS endpoint 0x81 after CLEAR_FEATURE", get_endpoint, "00 00", misses);
    status_endpoint_in(HOST_B, "NAK", misses);

    u_checks.judge(misses == "", $sformatf("endpoint 0x81 halted and released on each host's own hub, STALL while halted:%s",
                                           misses == "" ? " as expected" : misses));
  endtask

  // --------------------------------------------------------------------------
  // Answers at the least gap behind a PHY_WRITE to ua
  // --------------------------------------------------------------------------

  // Host A's PHY starts each queued packet rx_gap idle cycles after the bus was last busy, so with
  // a gap of 10 every packet follows the one before by the least gap of USB 2.0, 11 ULPI cycles.
  // A NAKed stage is asked again 500 ns later.
  localparam int LEAST_GAP_IDLE = 10;

  int tight_taken = 0;

  task automatic tight_answer(output bit got, output bytes_t packet);
    real limit;
    limit  = $realtime + 3000.0;
    got    = 1'b0;
    packet = {};
    while ($realtime < limit && u_host_a.u_phy.tx_count <= tight_taken) @(posedge ua_clk);
    if (u_host_a.u_phy.tx_count > tight_taken) begin
      u_host_a.u_phy.get_tx(tight_taken, packet);
      tight_taken++;
      got = 1'b1;
    end
  endtask

  task automatic tight_exchange(input bytes_t token_packet, input bytes_t data, input bit with_data,
                                output bit got, output bytes_t answer);
    int attempt;
    attempt = 0;
    do begin
      if (attempt > 0) #(500.0);
      u_host_a.u_phy.send(token_packet);
      if (with_data) u_host_a.u_phy.send(data);
      tight_answer(got, answer);
      attempt++;
    end while (got && answer.size() == 1 && answer[0] == NAK && attempt < 20);
  endtask

  // Control transfer to host A's hub of up to 64 bytes; the last handshake of an OUT transfer is
  // queued and left to go out on its own
  task automatic tight_control(input bytes_t setup, output string trouble, output bytes_t in_data);
    int     address;
    bit     got;
    bytes_t answer;
    address = hub_address[HOST_A];
    trouble = "";
    in_data = {};

    tight_exchange(token(SETUP, address, 0), data_packet(DATA0, setup), 1'b1, got, answer);
    if (!(got && same(answer, handshake(ACK)))) begin
      trouble = $sformatf("SETUP %s answered %s", show(setup), got ? show(answer) : "nothing");
      return;
    end
    if (setup[0][7]) begin
      tight_exchange(token(IN, address, 0), nothing(), 1'b0, got, answer);
      if (!(got && packet_good(answer) && answer[0] == DATA1)) begin
        trouble = $sformatf("data stage of %s answered %s", show(setup), got ? show(answer) : "nothing");
        return;
      end
      in_data = payload_of(answer);
      u_host_a.u_phy.send(handshake(ACK));
      tight_exchange(token(OUT, address, 0), data_packet(DATA1, nothing()), 1'b1, got, answer);
      if (!(got && same(answer, handshake(ACK)))) begin
        trouble = $sformatf("status stage of %s answered %s", show(setup), got ? show(answer) : "nothing");
      end
    end else begin
      tight_exchange(token(IN, address, 0), nothing(), 1'b0, got, answer);
      if (!(got && same(answer, data_packet(DATA1, nothing())))) begin
        trouble = $sformatf("status stage of %s answered %s", show(setup), got ? show(answer) : "nothing");
        return;
      end
      u_host_a.u_phy.send(handshake(ACK));
    end
  endtask

  // PHY_WRITE of the scratch register of ua, then GET_DESCRIPTOR (device) at once, with the PHY
  // raising NXT so many cycles after a register command
  task automatic write_then_request(input int nxt_cycles, input byte unsigned value, inout string misses,
                                    inout int most, inout int answers);
    int     writes_before;
    string  trouble;
    bytes_t data;
    real    limit;

    u_host_a.take_bus();
    u_host_a.expecting = 1'b1;
    tight_taken = u_host_a.u_phy.tx_count;
    writes_before = phy_writes(0);
    u_host_a.u_phy.rx_gap              = LEAST_GAP_IDLE;
    u_host_a.u_phy.register_nxt_cycles = nxt_cycles;
    u_answer_time.open_window(0);

    tight_control(vendor_out(VENDOR_PHY_WRITE, {6'h16, value}, 0), trouble, data);
    if (trouble == "") begin
      tight_control(get_descriptor(1, 18), trouble, data);
      if (trouble == "" && !same(data, hub_device_descriptor())) trouble = $sformatf("device descriptor %s", show(data));
    end
    limit = $realtime + 5000.0;
    while ($realtime < limit && (phy_writes(0) == writes_before || u_host_a.u_phy.rx_lengths.size() > 0)) begin
      @(posedge ua_clk);
    end
    #(500.0);

    u_host_a.u_phy.rx_gap              = 4;
    u_host_a.u_phy.register_nxt_cycles = 1;
    u_host_a.taken     = u_host_a.u_phy.tx_count;
    u_host_a.expecting = 1'b0;
    u_host_a.release_bus();

    if (u_answer_time.window_most[0] > most) most = u_answer_time.window_most[0];
    answers += u_answer_time.window_answers[0];
    if (trouble != "") misses = {misses, $sformatf(" NXT after %0d cycles: %s;", nxt_cycles, trouble)};
    if (u_answer_time.window_most[0] > u_answer_time.ANSWER_CYCLES) begin
      misses = {misses, $sformatf(" NXT after %0d cycles: an answer after %0d cycles;", nxt_cycles,
                                  u_answer_time.window_most[0])};
    end
    if (u_answer_time.window_owed_accesses[0] > 0) begin
      misses = {misses, $sformatf(" NXT after %0d cycles: %0d register commands between a packet and its answer;",
                                  nxt_cycles, u_answer_time.window_owed_accesses[0])};
    end
    if (phy_writes(0) != writes_before + 1 || phy_register(0, 6'h16) != value) begin
      misses = {misses, $sformatf(" NXT after %0d cycles: %0d register writes, scratch register %02h for %02h;",
                                  nxt_cycles, phy_writes(0) - writes_before, phy_register(0, 6'h16), value)};
    end
  endtask

  task automatic check_answer_behind_write();
    string misses;
    int    most;
    int    answers;
    misses  = "";
    most    = 0;
    answers = 0;
    for (int nxt_cycles = 10; nxt_cycles <= 12; nxt_cycles++) begin
      write_then_request(nxt_cycles, 8'h50 + nxt_cycles, misses, most, answers);
    end
    u_checks.judge(misses == "" && answers >= 15,
                   $sformatf("host A's answers at ua behind a PHY_WRITE to ua, PHY NXT 10 to 12 cycles after a register command, packets 11 cycles apart: %0d answers, at most %0d cycles, bound %0d%s",
                             answers, most, u_answer_time.ANSWER_CYCLES, misses == "" ? ", register writes after the answers" : {":", misses}));
  endtask

  // --------------------------------------------------------------------------
  // Port taken while the releasing host's address is in use
  // --------------------------------------------------------------------------

  // Falls of any port_power pin while the watch is open
  bit  power_watching   = 1'b0;
  int  power_falls      = 0;
  real power_fall_time  = -1.0;
  int  power_fall_port  = 0;

  task automatic watch_port_power();
    power_watching = 1'b1;
    fork
      begin
        logic [3:1] level;
        level = port_power;
        while (power_watching) begin
          @(port_power or power_watching);
          for (int n = 1; n <= 3; n++) begin
            if (level[n] && !port_power[n]) begin
              power_falls++;
              if (power_fall_time < 0.0) begin
                power_fall_time = $realtime;
                power_fall_port = n;
              end
            end
          end
          level = port_power;
        end
      end
    join_none
  endtask

  // The taking host first clears its own POWER bit of the port, which only its view shows while
  // the other host owns the port. The switch must set that bit before the owner changes, so the
  // pin never sees it low.
  task automatic handover_unpowered(input int requester, input int p, inout bit powered, output bit made);
    int          taking;
    int          result;
    bytes_t      data;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] word;
    string       words;
    real         changed;
    real         limit;
    taking = 1 - owner[p];
    made   = 1'b0;
    hub(taking, port_feature(1'b0, p, FEATURE_PORT_POWER));
    check_port_status(taking, p);
    powered &= port_power[p + 1];

    hub(requester, vendor_out(VENDOR_HANDOVER, 0, p + 1));
    u_checks.check(pending[p], $sformatf("handover of port %0d by %s refused", p + 1, host_name(requester)));
    if (!pending[p]) return;
    after = 32'h0;
    after[STATUS_POWER]           = 1'b1;
    after[STATUS_CONNECTION]      = connected[p];
    after[16 + CHANGE_CONNECTION] = 1'b1;

    // The new owner's view, polled until the switch shows and then until it settles
    previous = port_status(taking, p);
    word    = previous;
    words   = "";
    changed = -1.0;
    limit   = $realtime + 1.5e6;
    while ($realtime < limit && word != after) begin
      #(2000.0);
      host_control(taking, hub_address[taking], port_get_status(p), nothing(), result, data);
      if (result != RESULT_OK || data.size() != 4) continue;
      word = {data[3], data[2], data[1], data[0]};
      if (word != previous && word != after) words = {words, $sformatf(" %08h", word)};
      if (word != previous && changed < 0.0) begin
        changed = $realtime;
        limit   = $realtime + 20000.0;
      end
    end
    u_checks.check(word == after, $sformatf("%s: port %0d status after the switch %08h, expected %08h", host_name(taking),
                                            p + 1, word, after));
    if (words != "") u_checks.note($sformatf("%s: port %0d read%s on its way to %08h", host_name(taking), p + 1, words, after));
    if (changed < 0.0) return;
    model_handover_switch(p);
    made = 1'b1;

    hub(taking, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    hub(1 - taking, port_feature(1'b0, p, FEATURE_C_PORT_CONNECTION));
    check_port_status(1 - taking, p);
  endtask

  // Host A has port 1's device at address 10 and port 2's at 20. Port 2 goes to host B, which
  // gives it address 10 from the cache, and then port 1 follows, still unreset by host B. Both
  // hosts keep their POWER bits, so the cache entries stay valid across the switches.
  task automatic check_taken_port_address();
    int     microframes;
    int     answers_before;
    int     unsolicited_before;
    int     requests_before;
    int     result;
    bytes_t data;
    bit     right;

    address_of[HOST_A][0] = 10;
    address_of[HOST_A][1] = 20;
    address_of[HOST_B][1] = 10;
    enumerate_ports(3'b011);
    handover(HOST_A, 1, 0.0, microframes);
    enumerate_device(HOST_B, 1, 10);
    handover(HOST_A, 0, 0.0, microframes);

    // Only port 2's device may answer host B's address 10
    answers_before     = u_host_b.u_phy.tx_count;
    unsolicited_before = u_host_b.unsolicited;
    requests_before    = device_requests(1);
    host_control(HOST_B, 10, get_descriptor(1, 18), nothing(), result, data);
    #(2000.0);
    right = result == RESULT_OK && same(data, device_descriptor(1));
    u_checks.judge(right && u_host_b.u_phy.tx_count - answers_before == 3 && u_host_b.unsolicited == unsolicited_before
                   && device_requests(1) == requests_before + 1,
                   $sformatf("host B's GET_DESCRIPTOR to its address 10 after taking port 1 unreset: %s, %0d packets to host B for 3, %0d unasked, %0d requests at port 2's device",
                             result != RESULT_OK ? $sformatf("result %0d", result) : (right ? "port 2's descriptor" : show(data)),
                             u_host_b.u_phy.tx_count - answers_before, u_host_b.unsolicited - unsolicited_before,
                             device_requests(1) - requests_before));
  endtask

  // --------------------------------------------------------------------------
  // Connect after a domain reset of a full-speed port
  // --------------------------------------------------------------------------

  // The full-speed device on port 3, owned by host h and reset by it, holds J through the reset of d3. The start-up writes leave the
  // PHY's fields as they were, so no RXCMD follows and the link has to learn the line by itself.
  task automatic check_connect_after_domain_reset(input int h);
    int          writes_before;
    int          rxcmds_before;
    int          result;
    bytes_t      data;
    logic [31:0] word;
    real         restarted;
    real         seen;
    real         limit;

    writes_before = phy_writes(4);
    rxcmds_before = u_device3.u_phy.rxcmds_sent;
    hub(h, vendor_out(VENDOR_DOMAIN_RESET, 0, 4));
    model_disconnect(2);
    limit = $realtime + 20000.0;
    while ($realtime < limit && phy_writes(4) < writes_before + 2) @(posedge clk);
    restarted = $realtime;

    word  = 32'h0;
    seen  = -1.0;
    limit = $realtime + 30000.0;
    while ($realtime < limit) begin
      host_control(h, hub_address[h], port_get_status(2), nothing(), result, data);
      if (result == RESULT_OK && data.size() == 4) word = {data[3], data[2], data[1], data[0]};
      if (word[STATUS_CONNECTION]) begin
        seen = $realtime;
        break;
      end
      #(2000.0);
    end
    u_checks.judge(seen > 0.0 && word == 32'h0001_0101,
                   $sformatf("full-speed device kept attached through a DOMAIN_RESET of d3: %s reads status %08h, expected 00010101, start-up writes done at %0.0f ns, connect seen at %0.0f ns, %0d RXCMDs from the PHY since the reset",
                             host_name(h), word, restarted, seen, u_device3.u_phy.rxcmds_sent - rxcmds_before));

    model_connect(2, SPEED_FULL);
    hub(h, port_feature(1'b0, 2, FEATURE_C_PORT_CONNECTION));
  endtask

  // --------------------------------------------------------------------------
  // Port reset of a low-speed device while the link is held
  // --------------------------------------------------------------------------

  // A PHY may take a low-speed TXCMD only once its SYNC is on the line, one byte at 1.5 Mb/s, and
  // ULPI sets no bound on the NXT of a register command. A device chirp is 32 cycles of K, so a
  // write of 0x50 held 40 cycles leaves time enough to take a low-speed device's idle K for one.
  localparam int LOW_SPEED_BYTE_CYCLES = 320;
  localparam int LATE_REGISTER_NXT     = 48;
  localparam int LEAST_HELD_CYCLES     = 40;

  function automatic void hold_status_stage(input int h, input real start_time);
    if (h == HOST_A) u_host_a.status_at = start_time;
    else             u_host_b.status_at = start_time;
  endfunction

  function automatic real status_ack_time(input int h);
    return h == HOST_A ? u_host_a.ack_time : u_host_b.ack_time;
  endfunction

  // Function Control writes at d3
  function automatic string function_control_writes(input int first);
    string text;
    text = "";
    for (int i = first; i < u_device3.u_phy.register_writes; i++) begin
      if (u_device3.u_phy.write_address[i] != 6'h04) continue;
      if (text != "") text = {text, " "};
      text = {text, $sformatf("%02h", u_device3.u_phy.write_value[i])};
    end
    return text;
  endfunction

  // Hub chirps at d3
  function automatic int hub_chirps(input int first);
    bytes_t packet;
    int     count;
    count = 0;
    for (int i = first; i < tx_count(4); i++) begin
      packet = tx_packet(4, i);
      if (packet.size() > 1 && packet[0] == 8'hF0) count++;
    end
    return count;
  endfunction

  // Host h resets port 3's low-speed device. With on_keep_alive the status stage waits until the
  // link's keep-alive waits for its NXT (Interface Specification, section 7.5), else the PHY
  // raises NXT late for every register command. idle_delay is the time from the status stage ACK
  // to the write of 0x50 on an idle link.
  task automatic held_port_reset(input int h, input bit on_keep_alive, input real idle_delay, output bit low_speed);
    string       label;
    int          writes_before;
    int          packets_before;
    int          keep_alives_before;
    int          keep_alives_at_write;
    int          result;
    real         acknowledged;
    real         entered;
    real         held;
    real         lead;
    real         limit;
    logic [31:0] word;
    bytes_t      data;
    bytes_t      expected;
    string       writes;
    string       answered;
    bit          described;

    label              = on_keep_alive ? "reset on the keep-alive"
                                       : $sformatf("reset with NXT %0d cycles after a register command", LATE_REGISTER_NXT);
    writes_before      = phy_writes(4);
    packets_before     = tx_count(4);
    keep_alives_before = u_device3.u_phy.keep_alives;

    // Request and status stage
    if (on_keep_alive) begin
      u_device3.u_phy.tx_start_wait = LOW_SPEED_BYTE_CYCLES;
      hold_status_stage(h, $realtime + 2.0e6);
      fork
        hub(h, port_feature(1'b1, 2, FEATURE_PORT_RESET));
        begin
          limit = $realtime + 1.2e6;
          while ($realtime < limit && !u_device3.u_phy.transmitting) @(posedge d3_clk);
          hold_status_stage(h, 0.0);
        end
      join
    end else begin
      u_device3.u_phy.register_nxt_cycles = LATE_REGISTER_NXT;
      hub(h, port_feature(1'b1, 2, FEATURE_PORT_RESET));
    end
    acknowledged = status_ack_time(h);

    // Write of 0x50
    limit = $realtime + 20000.0;
    while ($realtime < limit && phy_writes(4) == writes_before) @(posedge d3_clk);
    entered              = phy_writes(4) > writes_before ? phy_write_time(4, writes_before) : -1.0;
    keep_alives_at_write = u_device3.u_phy.keep_alives;
    u_device3.u_phy.tx_start_wait = 1;

    held = (entered - acknowledged - idle_delay) / u_device3.u_phy.period_ns;
    if (on_keep_alive) begin
      lead = keep_alives_at_write > keep_alives_before
             ? (acknowledged - u_device3.u_phy.keep_alive_time[keep_alives_before]) / u_device3.u_phy.period_ns : -1.0;
      u_checks.judge(entered > 0.0 && keep_alives_at_write == keep_alives_before + 1 && lead > 0.0
                     && held >= LEAST_HELD_CYCLES,
                     $sformatf("placement: %s: port 3's keep-alive TXCMD %0.0f cycles before %s's status stage ACK, the write of 0x50 %0.0f cycles later than on an idle link, at least %0d",
                               label, lead, host_name(h), held, LEAST_HELD_CYCLES));
    end else begin
      u_checks.judge(entered > 0.0 && keep_alives_at_write == keep_alives_before && held >= LEAST_HELD_CYCLES,
                     $sformatf("placement: %s: %0d keep-alives on port 3, the write of 0x50 %0.0f cycles later than on an idle link, at least %0d",
                               label, keep_alives_at_write - keep_alives_before, held, LEAST_HELD_CYCLES));
    end

    // Reset end
    word  = 32'h0;
    limit = $realtime + 400000.0;
    do begin
      #(2000.0);
      host_control(h, hub_address[h], port_get_status(2), nothing(), result, data);
      if (result == RESULT_OK && data.size() == 4) word = {data[3], data[2], data[1], data[0]};
    end while ($realtime < limit && !(word[16 + CHANGE_RESET] && !word[STATUS_RESET]));
    limit = $realtime + 5000.0;
    while ($realtime < limit && phy_writes(4) < writes_before + 2) @(posedge d3_clk);
    u_device3.u_phy.register_nxt_cycles = 1;
    model_reset_done(h, 2);
    hub(h, port_feature(1'b0, 2, FEATURE_C_PORT_RESET));
    writes    = function_control_writes(writes_before);
    low_speed = word[STATUS_LOW_SPEED] && !word[STATUS_HIGH_SPEED];

    // The enumeration step is left out at the wrong speed, because the owner's packets are then
    // repeated to the port and the low-speed device's PHY reports each as a fault
    expected = device_descriptor(2);
    while (expected.size() > 8) void'(expected.pop_back());
    described = 1'b0;
    answered  = "nothing, as the port is not at low speed";
    if (low_speed) begin
      device_control(h, 2, 0, get_descriptor(1, 8), result, data);
      described = result == RESULT_OK && same(data, expected);
      if (result == RESULT_ERROR) answered = "ERR";
      else if (result != RESULT_OK) answered = $sformatf("result %0d", result);
      else answered = bytes_text(data);
    end

    u_checks.judge(hub_chirps(packets_before) == 0 && writes == "50 46" && low_speed && described,
                   $sformatf("%s: port 3 low-speed device: %0d hub chirps, Function Control written %s for 50 46, status %08h with LOW_SPEED %0d and HIGH_SPEED %0d, GET_DESCRIPTOR(device, 8) to address 0 through the translator answered %s",
                             label, hub_chirps(packets_before), writes, word, word[STATUS_LOW_SPEED],
                             word[STATUS_HIGH_SPEED], answered));
  endtask

  // Port 3's device is replaced by a low-speed function, which host h resets on an idle link,
  // then on its keep-alive and then with a PHY late to raise NXT
  task automatic check_low_speed_reset(input int h);
    int  writes_before;
    real seen;
    real limit;
    real idle_delay;
    bit  low_speed;

    // Low-speed device on port 3
    plug(2, 1'b0);
    model_disconnect(2);
    wait_change(h, 2, 60000.0, seen);
    check_port_status(h, 2);
    hub(h, port_feature(1'b0, 2, FEATURE_C_PORT_CONNECTION));
    u_device3.capability = SPEED_LOW;
    u_device3.identity   = 11;
    if (h == HOST_A) u_host_a.split_packet[3] = 8;
    else             u_host_b.split_packet[3] = 8;
    attach_device(2);

    // Reset on an idle link, then address and configuration
    writes_before = phy_writes(4);
    request_reset(h, 2);
    limit = $realtime + 20000.0;
    while ($realtime < limit && phy_writes(4) == writes_before) @(posedge d3_clk);
    u_checks.check(phy_writes(4) > writes_before, "port 3: no write of 0x50 after a reset on an idle link");
    idle_delay = phy_writes(4) > writes_before ? phy_write_time(4, writes_before) - status_ack_time(h) : 0.0;
    address_device(h, 2, LOW_SPEED_ADDRESS);

    // A port left at the wrong speed is reset again on an idle link, so that the second case
    // starts from a low-speed port
    held_port_reset(h, 1'b1, idle_delay, low_speed);
    if (!low_speed) reset_port(h, 2);
    held_port_reset(h, 1'b0, idle_delay, low_speed);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic run_hub_state();
    bit powered;
    bit made;
    int handovers;

    u_device3.capability = SPEED_FULL;
    u_device3.in_length  = 64;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();

    check_remote_wakeup();
    check_endpoint_halt();
    check_answer_behind_write();

    // port_power is watched from the first HANDOVER to the last. Port 3 goes to host B, whose
    // POWER bit of it is off, and port 2 comes back to host A with host A's bit off.
    attach_device(2);
    powered   = 1'b1;
    handovers = 0;
    watch_port_power();
    handover_unpowered(HOST_A, 2, powered, made);
    handovers += made;

    // Host B resets port 3 while host A enumerates ports 1 and 2
    fork
      check_taken_port_address();
      reset_port(owner[2], 2);
    join
    handovers += 2;
    handover_unpowered(HOST_B, 1, powered, made);
    handovers += made;
    #(1000.0);
    power_watching = 1'b0;
    u_checks.judge(handovers == 4 && powered && power_falls == 0,
                   $sformatf("port_power held high across %0d HANDOVERs of powered ports, two with the new owner's POWER bit off, both ways: %0d falls%s",
                             handovers, power_falls, power_falls == 0 ? "" :
                             $sformatf(", the first on port %0d at %0.3f ns", power_fall_port, power_fall_time)));

    check_connect_after_domain_reset(owner[2]);
    check_low_speed_reset(owner[2]);
  endtask
