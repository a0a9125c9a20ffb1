  // --------------------------------------------------------------------------
  // split_recovery_tests.svh
  // Directed run test=split_recovery
  // --------------------------------------------------------------------------

  localparam int           RECOVERY_ADDRESS    = 33;
  localparam byte unsigned REQ_CLEAR_TT_BUFFER = 8'h08;
  localparam byte unsigned REQ_RESET_TT        = 8'h09;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic bit is_handshake(input bytes_t answer, input byte unsigned pid);
    return answer.size() == 1 && answer[0] == pid;
  endfunction

  function automatic string direction(input byte unsigned token_pid);
    if (token_pid == IN) return "IN";
    return "OUT";
  endfunction

  function automatic string ran(input bit done);
    if (done) return " and ran";
    return "";
  endfunction

  function automatic string answer_text(input bit got, input bytes_t answer);
    if (!got) return "nothing";
    if (answer.size() > 8) return $sformatf("%0d bytes in PID %02h", answer.size() - 3, answer[0]);
    return show(answer);
  endfunction

  // A handshake by name, anything else as answer_text gives it
  function automatic string answer_name(input bit got, input bytes_t answer);
    string name;
    if (!got || answer.size() != 1) return answer_text(got, answer);
    case (answer[0])
      ACK:     name = "ACK";
      NAK:     name = "NAK";
      NYET:    name = "NYET";
      STALL:   name = "STALL";
      ERR:     name = "ERR";
      default: return answer_text(got, answer);
    endcase
    return $sformatf("%s (%02h)", name, answer[0]);
  endfunction

  // wValue of CLEAR_TT_BUFFER: endpoint in bits 3:0, device address in 10:4, endpoint type in
  // 12:11 and direction in 15 (1 for IN)
  function automatic int tt_buffer_value(input int address, input int endpoint, input int endpoint_type,
                                         input bit device_to_host);
    return (int'(device_to_host) << 15) | (endpoint_type << 11) | (address << 4) | endpoint;
  endfunction

  // Bulk NAKs still owed by the device of port p, IN on endpoint 2 or OUT on endpoint 1
  function automatic int naks_left(input int p, input byte unsigned token_pid);
    if (p == 0) return token_pid == IN ? u_device1.bulk_in_nak : u_device1.bulk_nak;
    return token_pid == IN ? u_device2.bulk_in_nak : u_device2.bulk_nak;
  endfunction

  task automatic owe_naks(input int p, input byte unsigned token_pid, input int count);
    if (p == 0 && token_pid == IN) u_device1.bulk_in_nak = count;
    if (p == 0 && token_pid == OUT) u_device1.bulk_nak = count;
    if (p == 1 && token_pid == IN) u_device2.bulk_in_nak = count;
    if (p == 1 && token_pid == OUT) u_device2.bulk_nak = count;
  endtask

  // A bulk start split that the device NAKs and the host then leaves without its complete split
  task automatic abandoned_split(input int h, input int p, input int address, input byte unsigned token_pid,
                                 output bit held);
    bytes_t answer;
    bit     got;
    int     endpoint;
    real    limit;
    endpoint = token_pid == IN ? 2 : 1;
    owe_naks(p, token_pid, 1);
    host_split(h, 1'b0, p, 2, token_pid, address, endpoint, token_pid == OUT,
               token_pid == OUT ? data_packet(host_out_toggle[h][address][1], pattern(3300 + p, 32, 0)) : nothing(),
               answer, got);
    held = got && is_handshake(answer, ACK);
    u_checks.check(held, $sformatf("%s: start split of a bulk %s to endpoint %0d on port %0d, to be left unfinished, answered %s",
                                   host_name(h), direction(token_pid), endpoint, p + 1, answer_text(got, answer)));
    limit = $realtime + 40000.0;
    while (held && naks_left(p, token_pid) > 0 && $realtime < limit) #(1000.0);
    u_checks.check(naks_left(p, token_pid) == 0,
                   $sformatf("port %0d: the device was never asked for the held bulk %s", p + 1,
                             direction(token_pid)));
    owe_naks(p, token_pid, 0);
  endtask

  // GET_STATUS of the device through splits: the start split alone, then the rest of the transfer
  function automatic bytes_t status_request();
    return setup_bytes(8'h80, REQ_GET_STATUS, 0, 0, 2);
  endfunction

  task automatic start_status_request(input int h, input int p, input int address, output bytes_t answer,
                                      output bit got);
    host_split(h, 1'b0, p, 0, SETUP, address, 0, 1'b1, data_packet(DATA0, status_request()), answer, got);
  endtask

  task automatic finish_status_request(input int h, input int p, input int address, output bit done);
    bytes_t answer;
    bit     got;
    int     result;
    done = 1'b0;
    complete_split(h, p, 0, SETUP, address, 0, answer, got);
    if (!(got && is_handshake(answer, ACK))) return;
    split_stage(h, p, 0, IN, address, 0, 1'b0, nothing(), answer, result);
    if (!(result == RESULT_OK && same(answer, data_packet(DATA1, '{8'h00, 8'h00})))) return;
    split_stage(h, p, 0, OUT, address, 0, 1'b1, data_packet(DATA1, nothing()), answer, result);
    done = result == RESULT_OK && is_handshake(answer, ACK);
  endtask

  // Complete splits for whatever host h may still hold on port p's bulk endpoints
  task automatic drain_bulk(input int h, input int p, input int address);
    bytes_t answer;
    bit     got;
    complete_split(h, p, 2, IN, address, 2, answer, got);
    complete_split(h, p, 2, OUT, address, 1, answer, got);
  endtask

  function automatic string request_name(input byte unsigned request);
    if (request == REQ_RESET_TT) return "RESET_TT";
    return "CLEAR_TT_BUFFER";
  endfunction

  task automatic tt_request(input int h, input byte unsigned request, input int value, output bit accepted);
    int     result;
    bytes_t data;
    host_control(h, hub_address[h], setup_bytes(8'h23, request, value, 1, 0), nothing(), result, data);
    accepted = result == RESULT_OK;
    u_checks.check(accepted, $sformatf("%s: %s %04h to its hub not accepted, result %0d", host_name(h),
                                       request_name(request), value, result));
  endtask

  // --------------------------------------------------------------------------
  // Start-up: port 1 to host A, port 2 to host B
  // --------------------------------------------------------------------------

  // Both devices are full speed at address 33 on their own host's bus, so that a buffer named by
  // address and endpoint alone could be taken for the other host's
  task automatic recovery_start();
    int  microframes;
    real asked;
    u_device1.capability = SPEED_FULL;
    u_device1.in_length  = 64;
    u_device2.capability = SPEED_FULL;
    u_device2.in_length  = 64;
    address_of[HOST_A][0] = RECOVERY_ADDRESS;
    address_of[HOST_B][1] = RECOVERY_ADDRESS;
    start_chip();
    reset_release_time = $realtime;
    start_hubs();
    attach_device(1);
    attach_device(0);
    asked = $realtime;
    hub(HOST_A, vendor_out(VENDOR_HANDOVER, 0, 2));
    fork
      begin
        handover_wait(HOST_B, 1, asked, microframes);
        enumerate_device(HOST_B, 1, RECOVERY_ADDRESS);
      end
      enumerate_device(HOST_A, 0, RECOVERY_ADDRESS);
    join
  endtask

  // --------------------------------------------------------------------------
  // Complete-split answer lost on its way to the host
  // --------------------------------------------------------------------------

  // Host A takes the DATA0 of a bulk IN complete split as corrupted, sends nothing and repeats the
  // complete split about 2 us and then 6 us later. The translator holds the only copy, since it
  // acknowledged the data to the device.
  task automatic lost_complete_answer();
    bytes_t       answer;
    bytes_t       first;
    bytes_t       retry[2];
    bytes_t       expected;
    bit           got;
    bit           retry_got[2];
    int           address;
    int           serial;
    byte unsigned toggle;

    address  = address_of[HOST_A][0];
    serial   = device_bulk_in_sent(0);
    toggle   = host_in_toggle[HOST_A][address][2];
    expected = data_packet(toggle, device_bulk_in_payload(0, serial));

    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && is_handshake(answer, ACK),
                   $sformatf("host A: start split of the bulk IN on port 1 answered %s", answer_text(got, answer)));
    complete_split(HOST_A, 0, 2, IN, address, 2, first, got);
    u_checks.check(got && same(first, expected),
                   $sformatf("host A: first complete split of the bulk IN answered %s, expected 64 bytes in PID %02h",
                             answer_text(got, first), toggle));

    // Retries after the lost answer
    #(1600.0);
    host_split(HOST_A, 1'b1, 0, 2, IN, address, 2, 1'b0, nothing(), retry[0], retry_got[0]);
    #(5600.0);
    host_split(HOST_A, 1'b1, 0, 2, IN, address, 2, 1'b0, nothing(), retry[1], retry_got[1]);
    u_checks.judge(retry_got[0] && same(retry[0], expected) && retry_got[1] && same(retry[1], expected),
                   $sformatf("bulk IN complete split repeated after a lost DATA0 answered %s and then %s, expected the same 64 bytes in PID %02h both times",
                             answer_text(retry_got[0], retry[0]), answer_text(retry_got[1], retry[1]), toggle));
    host_in_toggle[HOST_A][address][2] = toggle == DATA0 ? DATA1 : DATA0;

    // The next packet follows in the other toggle, and the device gave each packet once
    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    first = {};
    if (got && is_handshake(answer, ACK)) complete_split(HOST_A, 0, 2, IN, address, 2, first, got);
    expected = data_packet(host_in_toggle[HOST_A][address][2], device_bulk_in_payload(0, serial + 1));
    u_checks.judge(got && same(first, expected) && device_bulk_in_sent(0) == serial + 2,
                   $sformatf("bulk IN after the repeated complete split: next start split then %s, expected the device's next 64 bytes in PID %02h; device packets acknowledged %0d of 2",
                             answer_text(got, first), expected[0], device_bulk_in_sent(0) - serial));
    if (got && same(first, expected)) host_in_toggle[HOST_A][address][2] = expected[0] == DATA0 ? DATA1 : DATA0;
  endtask

  // --------------------------------------------------------------------------
  // Complete-split answer repeated microframes later
  // --------------------------------------------------------------------------

  // Host A again takes the data packet of a bulk IN complete split as corrupted, but repeats the
  // complete split only after three of its microframe boundaries, as a host does whose schedule
  // serves other endpoints first. Host A sends SOFs from here on and reads port 1's status from its
  // hub once in each of those microframes, with no split to port 1.
  task automatic late_complete_retry();
    bytes_t       answer;
    bytes_t       first;
    bytes_t       retry;
    bytes_t       expected;
    bit           got;
    bit           retry_got;
    int           address;
    int           serial;
    int           sofs;
    int           boundaries;
    real          answered;
    byte unsigned toggle;

    // Host A's SOF grid, first SOF ahead of the start split
    sofs = u_host_a.sofs_sent;
    start_sof_a_at(10000.0);
    while (u_host_a.sofs_sent == sofs) #(1000.0);

    address  = address_of[HOST_A][0];
    serial   = device_bulk_in_sent(0);
    toggle   = host_in_toggle[HOST_A][address][2];
    expected = data_packet(toggle, device_bulk_in_payload(0, serial));

    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && is_handshake(answer, ACK),
                   $sformatf("host A: start split of the bulk IN to be repeated late answered %s", answer_name(got, answer)));
    complete_split(HOST_A, 0, 2, IN, address, 2, first, got);
    answered = $realtime;
    u_checks.check(got && same(first, expected),
                   $sformatf("host A: first complete split of the bulk IN to be repeated late answered %s, expected 64 bytes in PID %02h",
                             answer_name(got, first), toggle));

    // Three boundaries, a status read in each microframe
    sofs = u_host_a.sofs_sent;
    for (int boundary = 1; boundary <= 3; boundary++) begin
      while (u_host_a.sofs_sent < sofs + boundary) #(1000.0);
      check_port_status(HOST_A, 0);
    end

    // Repeat of the lost answer
    host_split(HOST_A, 1'b1, 0, 2, IN, address, 2, 1'b0, nothing(), retry, retry_got);
    boundaries = u_host_a.microframes_between(answered, $realtime) - 1;
    u_checks.judge(boundaries >= 3 && retry_got && same(retry, expected),
                   $sformatf("bulk IN complete split repeated %0.1f us after its lost answer, past %0d of host A's microframe boundaries, answered %s, expected the kept 64 bytes in PID %02h",
                             ($realtime - answered) / 1000.0, boundaries, answer_name(retry_got, retry), toggle));
    u_checks.check_bytes(retry, expected, "host A: bulk IN complete split repeated microframes later, PID, data and CRC16");
    u_checks.check_value(device_bulk_in_sent(0), serial + 1, "port 1: device packets acknowledged for one bulk IN and its late repeat");
    if (retry_got && same(retry, expected)) host_in_toggle[HOST_A][address][2] = toggle == DATA0 ? DATA1 : DATA0;
  endtask

  // --------------------------------------------------------------------------
  // CLEAR_TT_BUFFER and RESET_TT
  // --------------------------------------------------------------------------

  // Host A leaves a bulk IN to endpoint 2 and a bulk OUT to endpoint 1 NAKed in both of port 1's
  // slots, so that its control start split is refused. The new start split that proves a slot
  // free goes to endpoint 0, since a split to the held endpoint itself may take its place anyway.
  // A bulk IN to endpoint 4, which the device lacks and STALLs, asks for the second slot.
  task automatic hold_both(input int address, output bit held);
    bit     held_in;
    bit     held_out;
    bytes_t answer;
    bit     got;
    bit     done;
    abandoned_split(HOST_A, 0, address, IN, held_in);
    abandoned_split(HOST_A, 0, address, OUT, held_out);
    start_status_request(HOST_A, 0, address, answer, got);
    held = held_in && held_out && got && is_handshake(answer, NAK);
    u_checks.check(held, $sformatf("host A: control start split to port 1 with both bulk splits held answered %s, expected NAK",
                                   answer_text(got, answer)));
    if (got && is_handshake(answer, ACK)) finish_status_request(HOST_A, 0, address, done);
  endtask

  task automatic clear_buffer(input int address, input byte unsigned token_pid);
    bit           held;
    bit           accepted;
    bytes_t       probe;
    bit           probe_got;
    bit           probe_done;
    bytes_t       other;
    bit           other_got;
    bytes_t       start;
    bit           start_got;
    bytes_t       answer;
    bit           got;
    bit           runs;
    int           value;
    int           endpoint;
    int           serial;
    int           previous;
    bytes_t       payload;
    byte unsigned toggle;

    endpoint = token_pid == IN ? 2 : 1;
    value    = tt_buffer_value(address, endpoint, 2, token_pid == IN);
    hold_both(address, held);
    tt_request(HOST_A, REQ_CLEAR_TT_BUFFER, value, accepted);

    // One slot is free for endpoint 0, and the other endpoint still holds the second
    start_status_request(HOST_A, 0, address, probe, probe_got);
    other     = {};
    other_got = 1'b0;
    if (probe_got && is_handshake(probe, ACK)) begin
      host_split(HOST_A, 1'b0, 0, 2, IN, address, 4, 1'b0, nothing(), other, other_got);
      if (other_got && is_handshake(other, ACK)) complete_split(HOST_A, 0, 2, IN, address, 4, answer, got);
    end
    probe_done = 1'b0;
    if (probe_got && is_handshake(probe, ACK)) finish_status_request(HOST_A, 0, address, probe_done);

    // The cleared endpoint runs again
    serial   = device_bulk_in_sent(0);
    previous = device_bulk_out_count(0);
    payload  = pattern(3400 + endpoint, 64, 1);
    toggle   = token_pid == IN ? host_in_toggle[HOST_A][address][2] : host_out_toggle[HOST_A][address][1];
    host_split(HOST_A, 1'b0, 0, 2, token_pid, address, endpoint, token_pid == OUT,
               token_pid == OUT ? data_packet(toggle, payload) : nothing(), start, start_got);
    answer = {};
    got    = 1'b0;
    if (start_got && is_handshake(start, ACK)) complete_split(HOST_A, 0, 2, token_pid, address, endpoint, answer, got);
    if (token_pid == IN) begin
      runs = got && same(answer, data_packet(toggle, device_bulk_in_payload(0, serial)));
      if (runs) host_in_toggle[HOST_A][address][2] = toggle == DATA0 ? DATA1 : DATA0;
    end else begin
      runs = got && is_handshake(answer, ACK) && device_bulk_out_count(0) == previous + 1
             && same(device_bulk_out(0, previous), payload);
      if (runs) host_out_toggle[HOST_A][address][1] = toggle == DATA0 ? DATA1 : DATA0;
    end

    u_checks.judge(held && accepted && probe_done && other_got && is_handshake(other, NAK) && runs,
                   $sformatf("CLEAR_TT_BUFFER %04h (address %0d, bulk %s endpoint %0d) with both of host A's slots held: control start split then answered %s%s, a second start split %s (NAK), bulk %s start split %s and completed with %s",
                             value, address, direction(token_pid), endpoint, answer_text(probe_got, probe),
                             ran(probe_done), answer_text(other_got, other), direction(token_pid),
                             answer_text(start_got, start), answer_text(got, answer)));
    drain_bulk(HOST_A, 0, address);
  endtask

  // After RESET_TT both slots take a new split at once
  task automatic reset_translator(input int address);
    bit     held;
    bit     accepted;
    bytes_t probe;
    bit     probe_got;
    bit     probe_done;
    bytes_t second;
    bit     second_got;
    bytes_t answer;
    bit     got;

    hold_both(address, held);
    tt_request(HOST_A, REQ_RESET_TT, 0, accepted);
    start_status_request(HOST_A, 0, address, probe, probe_got);
    host_split(HOST_A, 1'b0, 0, 2, IN, address, 4, 1'b0, nothing(), second, second_got);
    answer = {};
    got    = 1'b0;
    if (second_got && is_handshake(second, ACK)) complete_split(HOST_A, 0, 2, IN, address, 4, answer, got);
    probe_done = 1'b0;
    if (probe_got && is_handshake(probe, ACK)) finish_status_request(HOST_A, 0, address, probe_done);
    u_checks.judge(held && accepted && probe_done && got && is_handshake(answer, STALL),
                   $sformatf("RESET_TT with both of host A's slots held: control start split then answered %s%s, bulk IN endpoint 4 start split %s and completed with %s, expected STALL",
                             answer_text(probe_got, probe), ran(probe_done),
                             answer_text(second_got, second), answer_text(got, answer)));
    drain_bulk(HOST_A, 0, address);
  endtask

  task automatic tt_buffer_requests();
    bit     held_b;
    bytes_t answer;
    bit     got;
    int     address_a;
    int     address_b;
    address_a = address_of[HOST_A][0];
    address_b = address_of[HOST_B][1];

    // Host B's own NAKed bulk IN on port 2, at the same address and endpoint as host A's
    abandoned_split(HOST_B, 1, address_b, IN, held_b);

    clear_buffer(address_a, IN);
    clear_buffer(address_a, OUT);
    reset_translator(address_a);

    // Host B's split is still held with its NAK
    host_split(HOST_B, 1'b1, 1, 2, IN, address_b, 2, 1'b0, nothing(), answer, got);
    u_checks.judge(held_b && got && is_handshake(answer, NAK),
                   $sformatf("host B's bulk IN held on port 2 across host A's CLEAR_TT_BUFFER and RESET_TT: complete split answered %s, expected its NAK",
                             answer_text(got, answer)));
  endtask

  // --------------------------------------------------------------------------
  // Handover after splits of both hosts on one translator
  // --------------------------------------------------------------------------

  // Host B holds a bulk IN and a bulk OUT on port 2 at once, so both of the translator's
  // non-periodic slots last held its splits, and hands the port to host A. Host A's one split
  // there is answered in full before it releases the port again, so none of its splits is held
  // and the switch back must come within 2 microframes, not at the drop after eight.
  task automatic mixed_slot_handover();
    bytes_t       answer;
    bytes_t       out_answer;
    bit           got;
    bit           out_got;
    bit           held;
    bit           done;
    bit           answered;
    int           address;
    int           serial;
    int           previous;
    int           microframes;
    real          asked;
    bytes_t       payload;
    byte unsigned in_toggle;
    byte unsigned out_toggle;

    // Both of host B's slots held at once
    address    = address_of[HOST_B][1];
    serial     = device_bulk_in_sent(1);
    previous   = device_bulk_out_count(1);
    payload    = pattern(3700, 40, 0);
    in_toggle  = host_in_toggle[HOST_B][address][2];
    out_toggle = host_out_toggle[HOST_B][address][1];
    host_split(HOST_B, 1'b0, 1, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    host_split(HOST_B, 1'b0, 1, 2, OUT, address, 1, 1'b1, data_packet(out_toggle, payload), out_answer, out_got);
    held = got && is_handshake(answer, ACK) && out_got && is_handshake(out_answer, ACK);
    u_checks.check(held, $sformatf("host B: bulk IN and bulk OUT start splits held at once on port 2 answered %s and %s, expected ACK for both slots",
                                   answer_text(got, answer), answer_text(out_got, out_answer)));

    complete_split(HOST_B, 1, 2, IN, address, 2, answer, got);
    complete_split(HOST_B, 1, 2, OUT, address, 1, out_answer, out_got);
    done = got && same(answer, data_packet(in_toggle, device_bulk_in_payload(1, serial)))
           && out_got && is_handshake(out_answer, ACK) && device_bulk_out_count(1) == previous + 1
           && same(device_bulk_out(1, previous), payload);
    u_checks.check(done, $sformatf("host B: bulk IN and bulk OUT on port 2 completed with %s and %s",
                                   answer_text(got, answer), answer_text(out_got, out_answer)));
    if (got && same(answer, data_packet(in_toggle, device_bulk_in_payload(1, serial)))) begin
      host_in_toggle[HOST_B][address][2] = in_toggle == DATA0 ? DATA1 : DATA0;
    end
    if (out_got && is_handshake(out_answer, ACK)) begin
      host_out_toggle[HOST_B][address][1] = out_toggle == DATA0 ? DATA1 : DATA0;
    end

    // Port 2 to host A, which enables it with an emulated reset
    handover(HOST_B, 1, $realtime, microframes);
    reset_port(HOST_A, 1);

    // Host A's only split on port 2 reaches the device at the owner's address 0
    serial = device_bulk_in_sent(1);
    host_split(HOST_A, 1'b0, 1, 2, IN, 0, 2, 1'b0, nothing(), answer, got);
    answered = 1'b0;
    if (got && is_handshake(answer, ACK)) begin
      complete_split(HOST_A, 1, 2, IN, 0, 2, answer, got);
      answered = got && packet_good(answer) && answer.size() > 2
                 && same(payload_of(answer), device_bulk_in_payload(1, serial));
    end
    u_checks.check(answered, $sformatf("host A: bulk IN split on port 2 after the handover answered %s, expected the device's next 64 bytes",
                                       answer_text(got, answer)));

    // Back to host B with nothing of host A's held. A switch held to the drop at host A's eighth
    // boundary would outlast the run's watchdog, so the wait is cut at 5 microframes.
    microframes = 99;
    asked       = $realtime;
    fork
      begin : switch_back
        handover(HOST_A, 1, asked, microframes);
      end
      #(5.0 * 125000.0);
    join_any
    u_checks.judge(microframes <= 2,
                   $sformatf("port 2 back to host B after host A's only split there was answered: %s from host A's boundary, expected at most 2 with none of host A's splits held",
                             microframes == 99 ? "no switch within 5 microframes" : $sformatf("%0d microframes", microframes)));
  endtask

  // --------------------------------------------------------------------------
  // Domain reset of d1 in the device's answer
  // --------------------------------------------------------------------------

  // Host A sends the setup stage of DOMAIN_RESET of d1 first and its status stage once device 1's
  // DATA0 is under way, so that the reset takes effect about 5 us into the 64-byte answer. The
  // status stage takes about 0.7 us from the IN token to the reset.
  localparam real RESET_INTO_DATA = 5000.0;
  localparam real STATUS_LEAD     = 700.0;

  task automatic reset_during_answer();
    bytes_t       answer;
    bytes_t       second;
    bit           got;
    bit           second_got;
    byte unsigned handshake_pid;
    int           address;
    int           presented;
    int           packets_before;
    int           resets_before;
    int           writes_before;
    int           polls;
    int           serial;
    int           previous;
    int           result;
    bytes_t       data;
    bytes_t       payload;
    real          data_start;
    real          reset_time;
    real          token_time;
    real          limit;
    real          released;
    real          seen;

    address        = address_of[HOST_A][0];
    presented      = u_device1.u_phy.rx_first_time.size();
    packets_before = u_device1.packets.size();
    resets_before  = phy_resets(2);
    writes_before  = phy_writes(2);

    host_out(HOST_A, SETUP, hub_address[HOST_A], 0, DATA0, vendor_out(VENDOR_DOMAIN_RESET, 0, 2), handshake_pid, got);
    u_checks.check(got && handshake_pid == ACK, "host A: setup stage of DOMAIN_RESET of d1 not acknowledged");

    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    u_checks.check(got && is_handshake(answer, ACK),
                   $sformatf("host A: start split of the bulk IN to be cut answered %s", answer_text(got, answer)));
    limit = $realtime + 40000.0;
    while (u_device1.u_phy.rx_first_time.size() == presented && $realtime < limit) @(posedge d1_clk);
    if (u_device1.u_phy.rx_first_time.size() == presented) begin
      u_checks.fail("port 1: the device never answered the bulk IN to be cut");
      return;
    end
    data_start = u_device1.u_phy.rx_first_time[presented];
    token_time = data_start;
    for (int i = packets_before; i < u_device1.packets.size(); i++) begin
      if (u_device1.packets[i].size() == 3 && u_device1.packets[i][0] == IN) token_time = u_device1.packet_time[i];
    end

    // Status stage, and the reset's STP at d1
    reset_time = -1.0;
    fork
      begin
        if (data_start + RESET_INTO_DATA - STATUS_LEAD > $realtime) #(data_start + RESET_INTO_DATA - STATUS_LEAD - $realtime);
        host_in(HOST_A, hub_address[HOST_A], 0, 1'b1, second, second_got);
        u_checks.check(second_got && same(second, data_packet(DATA1, nothing())),
                       $sformatf("host A: status stage of DOMAIN_RESET of d1 answered %s", answer_text(second_got, second)));
      end
      begin
        limit = data_start + RESET_INTO_DATA + 20000.0;
        while (d1_stp !== 1'b1 && $realtime < limit) @(posedge d1_stp or posedge d1_clk);
        if (d1_stp === 1'b1) reset_time = $realtime;
      end
    join
    u_checks.check(reset_time - data_start > RESET_INTO_DATA - 1000.0 && reset_time - data_start < RESET_INTO_DATA + 1000.0
                   && phy_resets(2) > resets_before,
                   $sformatf("port 1: DOMAIN_RESET of d1 took effect %0.1f us into the device's DATA0, not 4 to 6 us",
                             (reset_time - data_start) / 1000.0));

    // Complete splits every 3 us from the reset until 25 us past the answer window
    limit = token_time + cycles(4096) + 25000.0;
    polls = 0;
    do begin
      #(3000.0);
      host_split(HOST_A, 1'b1, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
      polls++;
    end while (got && is_handshake(answer, NYET) && $realtime < limit);
    u_checks.judge(got && is_handshake(answer, ERR),
                   $sformatf("bulk IN cut by DOMAIN_RESET of d1 %0.1f us into its DATA0: complete split %0d at %0.1f us after the token answered %s, expected ERR once the %0.1f us answer window has passed",
                             (reset_time - data_start) / 1000.0, polls, ($realtime - token_time) / 1000.0,
                             answer_text(got, answer), cycles(4096) / 1000.0));

    // Disconnect and connect, then a real reset, address and configuration
    wait_link_restart(2, resets_before, writes_before, 80000.0, released);
    model_disconnect(0);
    wait_port_status(HOST_A, 0, 32'h0001_0101, 100000.0, seen);
    model_connect(0, SPEED_FULL);
    hub(HOST_A, port_feature(1'b0, 0, FEATURE_C_PORT_CONNECTION));

    // A translator that never ended the cut split takes no new one, and every split of the
    // enumeration would wait 1.2 ms for it
    if (!(got && is_handshake(answer, ERR))) begin
      u_checks.note("port 1's slots after the domain reset left unchecked, since the cut split never ended");
      return;
    end
    reset_port(HOST_A, 0);
    split_control(HOST_A, 0, 0, setup_bytes(8'h00, REQ_SET_ADDRESS, address, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, "host A: SET_ADDRESS on port 1 after the domain reset");
    model_set_address(0, address);
    split_control(HOST_A, 0, address, setup_bytes(8'h00, REQ_SET_CONFIGURATION, 1, 0, 0), result, data);
    u_checks.check_value(result, RESULT_OK, "host A: SET_CONFIGURATION on port 1 after the domain reset");
    model_set_configuration(0, 1);
    host_toggles_reset(HOST_A, address);

    // Both of port 1's slots take a split again
    serial   = device_bulk_in_sent(0);
    previous = device_bulk_out_count(0);
    payload  = pattern(3600, 48, 0);
    host_split(HOST_A, 1'b0, 0, 2, IN, address, 2, 1'b0, nothing(), answer, got);
    host_split(HOST_A, 1'b0, 0, 2, OUT, address, 1, 1'b1, data_packet(host_out_toggle[HOST_A][address][1], payload),
               second, second_got);
    u_checks.judge(got && is_handshake(answer, ACK) && second_got && is_handshake(second, ACK),
                   $sformatf("port 1 after DOMAIN_RESET of d1 and a real port reset: two start splits held at once answered %s and %s, expected ACK for both slots",
                             answer_text(got, answer), answer_text(second_got, second)));
    if (got && is_handshake(answer, ACK)) begin
      complete_split(HOST_A, 0, 2, IN, address, 2, answer, got);
      u_checks.check(got && same(answer, data_packet(host_in_toggle[HOST_A][address][2], device_bulk_in_payload(0, serial))),
                     $sformatf("host A: bulk IN after the domain reset completed with %s", answer_text(got, answer)));
      if (got && answer.size() > 2 && packet_good(answer)) host_in_toggle[HOST_A][address][2] = answer[0] == DATA0 ? DATA1 : DATA0;
    end
    if (second_got && is_handshake(second, ACK)) begin
      complete_split(HOST_A, 0, 2, OUT, address, 1, second, second_got);
      u_checks.check(second_got && is_handshake(second, ACK) && device_bulk_out_count(0) == previous + 1
                     && same(device_bulk_out(0, previous), payload),
                     $sformatf("host A: bulk OUT after the domain reset completed with %s", answer_text(second_got, second)));
      if (second_got && is_handshake(second, ACK)) host_out_toggle[HOST_A][address][1] = host_out_toggle[HOST_A][address][1] == DATA0 ? DATA1 : DATA0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic run_split_recovery();
    recovery_start();
    lost_complete_answer();
    tt_buffer_requests();
    reset_during_answer();
    mixed_slot_handover();

    // Last, since host A's SOFs would move the timing of the cases above
    late_complete_retry();
  endtask
