  // HOST TESTS
  import host_frames_pkg::*;

  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] WRITE = 4'd2;
  localparam int SPY_WORDS = 256;
  localparam int SPY_EVENTS = 64;
  localparam int PROBE_ADDRESS = 'h12;             // ht_thr, a processing register

  typedef struct {
    logic [3:0]  opcode;
    logic [27:0] address;
    logic [31:0] data;
  } host_op_t;

  typedef struct {
    logic [7:0]  status;
    logic [31:0] data;
  } host_result_t;

  typedef host_op_t host_ops_t [$];
  typedef host_result_t host_results_t [$];

  // OPTIONS
  string host_test = "";
  string host_load_file = "";
  string host_spy_file = "";
  string host_offsets_file = "";
  string host_measured_file = "";
  string host_disagree_file = "";
  int host_slot = 15;
  int host_other_slot = 3;
  int host_masked_link = -1;
  int host_spy_full = 0;                           // every word of the 64 events, else a part
  int host_skip_offsets = 0;
  int dead_link = -1;                              // bank 3 link held dead across the resets
  int dead_events = 0;
  int soft_reset_event = -1;
  string offset_clears = "";                       // from-until event pairs, colon separated
  int offsets_read_event = -1;
  real host_budget_us = 0.0;
  bit host_corrupt = 1'b0;                         // one expectation of every check made wrong
  bit host_mode = 1'b0;

  function automatic void read_host_options();
    host_mode = $value$plusargs("HOST_TEST=%s", host_test);
    void'($value$plusargs("HOST_LOAD=%s", host_load_file));
    void'($value$plusargs("HOST_SPY=%s", host_spy_file));
    void'($value$plusargs("HOST_OFFSETS=%s", host_offsets_file));
    void'($value$plusargs("HOST_MEASURED=%s", host_measured_file));
    void'($value$plusargs("HOST_DISAGREE=%s", host_disagree_file));
    void'($value$plusargs("DEAD_LINK=%d", dead_link));
    void'($value$plusargs("DEAD_EVENTS=%d", dead_events));
    void'($value$plusargs("SOFT_RESET_EVENT=%d", soft_reset_event));
    void'($value$plusargs("CLEAR_OFFSETS=%s", offset_clears));
    void'($value$plusargs("OFFSETS_READ_AT=%d", offsets_read_event));
    void'($value$plusargs("SLOT=%d", host_slot));
    void'($value$plusargs("OTHER_SLOT=%d", host_other_slot));
    void'($value$plusargs("MASKED_LINK=%d", host_masked_link));
    void'($value$plusargs("HOST_SPY_FULL=%d", host_spy_full));
    void'($value$plusargs("HOST_SKIP_OFFSETS=%d", host_skip_offsets));
    void'($value$plusargs("HOST_BUDGET_US=%f", host_budget_us));
    host_corrupt = $test$plusargs("HOST_CORRUPT");
    slot_id = 4'(host_slot);
  endfunction

  // RGMII HOST
  wire host_rxc;
  bit rxc_stopped = 1'b0;

  rgmii_host #(.NAME("phy")) phy (
    .rgmii_rxc(host_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl)
  );

  assign rgmii_rxc = host_rxc && !rxc_stopped;

  initial begin
    wait (options_read);
    phy.ppm = rxc_ppm;
    phy.phase_ns = 1.1;
    phy.start();
  end

  // CHECKS
  // Every check has a name. With +HOST_CORRUPT the first expectation of each check is made
  // wrong on purpose, and the run must then show every planted check failing.
  bit planted [string];

  function automatic bit plant(string check);
    declare_check(check);
    if (!host_corrupt || planted.exists(check))
      return 1'b0;
    planted[check] = 1'b1;
    $display("top_tb: NOTE expectation of check %s made wrong on purpose", check);
    return 1'b1;
  endfunction

  function automatic void host_check_failed(string check, string message);
    check_failed(check, message);
  endfunction

  function automatic int host_check_errors();
    return total_errors();
  endfunction

  function automatic int host_planted();
    return planted.size();
  endfunction

  function automatic void report_host_checks();
    string line;
    line = "";
    foreach (check_names[index])
      line = {line, $sformatf(" %s=%0d%s", check_names[index], error_count[check_names[index]],
                               planted.exists(check_names[index]) ? "p" : "")};
    $display("top_tb: host checks (errors, p planted):%s", line);
    if (host_corrupt)
      $display("top_tb: host: %0d of %0d planted checks fired", planted_fired(), planted.size());
  endfunction

  function automatic int planted_fired();
    int count;
    count = 0;
    foreach (planted[check])
      if (error_count[check] > 0)
        count++;
    return count;
  endfunction

  // ADDRESSES
  function automatic peer_t host_peer(int host);
    return peer(host);
  endfunction

  // REPLIES FROM THE CARD
  // Every frame on the transmit pins is checked as it arrives and kept for the request
  // that claims it. Frames nobody claims are judged at the end.
  typedef struct {
    real     at;
    int      host;                                 // peer number by destination, -1 if none
    bit      arp;
    bit      claimed;
    logic [15:0] sequence_number;
    octets_t payload;
  } arrival_t;

  arrival_t arrivals [$];
  real last_reply_ns = 0.0;
  int extra_replies [int];                         // host * 65536 + sequence: replies that may go unclaimed

  function automatic int peer_of(mac_t mac);
    for (int host = 1; host <= 4; host++)
      if (peer(host).mac == mac)
        return host;
    return -1;
  endfunction

  task automatic take_frame(octets_t bytes, real at);
    frame_fields_t fields;
    arrival_t item;
    fields = parse_frame(bytes);
    item.at = at;
    item.host = peer_of(fields.destination);
    item.claimed = 1'b0;
    item.arp = fields.ethertype == TYPE_ARP;
    item.sequence_number = 16'h0;
    if (!fields.fcs_good)
      check_failed("frame", $sformatf("frame to %s with a bad FCS: %s", mac_text(fields.destination), hex(bytes)));
    if (plant("frame") || fields.source != card_mac(4'(host_slot)))
      check_failed("frame", $sformatf("frame from %s, the card is %s", mac_text(fields.source),
                                      mac_text(card_mac(4'(host_slot)))));
    if (item.host < 0)
      check_failed("frame", $sformatf("frame to %s, which is no host", mac_text(fields.destination)));
    if (item.arp) begin
      if (bytes != arp_reply_frame(4'(host_slot), peer(item.host)))
        check_failed("arp", $sformatf("ARP reply differs:%s", field_differences(arp_reply_frame(4'(host_slot),
                                      peer(item.host)), bytes)));
    end else begin
      if (fields.ethertype != TYPE_IPV4 || !fields.ip_checksum_good || fields.ip_protocol != 8'd17 ||
          fields.ip_source != card_ip(4'(host_slot)) || fields.ip_destination != peer(item.host).ip ||
          fields.udp_source_port != REQUEST_PORT || fields.udp_destination_port != peer(item.host).port)
        check_failed("frame", $sformatf("reply header wrong:%s", field_differences(udp_reply_frame(4'(host_slot),
                                        peer(item.host), slice(bytes, 42, fields.payload_length)), bytes)));
      item.payload = slice(bytes, fields.payload_offset, fields.payload_length);
      item.sequence_number = get16(item.payload, 2);
    end
    arrivals.push_back(item);
  endtask

  initial begin : transmit_monitor
    wait (options_read);
    forever begin
      @(phy.frame_done);
      while (phy.received.size() > 0) begin
        frame_scoreboard_pkg::frame_record record;
        record = phy.received.pop_front();
        take_frame(record.bytes, record.at);
      end
    end
  end

  // REQUESTS
  int next_sequence [5] = '{5{1}};
  int requests_sent = 0;
  int retries = 0;

  function automatic octets_t request_bytes(logic [15:0] sequence_number, host_ops_t operations);
    octets_t payload;
    put16(payload, 16'h5A1A);
    put16(payload, sequence_number);
    put16(payload, 16'(operations.size()));
    put16(payload, 16'h0000);
    foreach (operations[index]) begin
      put32(payload, {operations[index].opcode, operations[index].address});
      put32(payload, operations[index].data);
    end
    return payload;
  endfunction

  function automatic real reply_limit_ns(int operations);
    return 30000.0 + 3000.0 * operations;
  endfunction

  task automatic send_payload(int host, octets_t payload, mac_t mac, ipv4_t ip);
    void'(phy.queue_frame(udp_request_frame(peer(host), mac, ip, payload)));
    requests_sent++;
  endtask

  task automatic await_reply(int host, logic [15:0] sequence_number, real after_ns, real limit_ns,
                             output int found);
    real deadline;
    deadline = $realtime + limit_ns;
    found = -1;
    while (found < 0 && $realtime < deadline) begin
      foreach (arrivals[index])
        if (found < 0 && !arrivals[index].claimed && !arrivals[index].arp && arrivals[index].host == host &&
            arrivals[index].sequence_number == sequence_number && arrivals[index].at >= after_ns)
          found = index;
      if (found < 0)
        #100.0;
    end
    if (found >= 0) begin
      arrivals[found].claimed = 1'b1;
      last_reply_ns = arrivals[found].at;
    end
  endtask

  function automatic void check_reply(octets_t request, octets_t reply, host_ops_t operations,
                                      ref host_results_t results);
    results = {};
    if (plant("reply"))
      request[3] = request[3] ^ 8'h01;
    if (reply.size() != 8 + 8 * operations.size() || slice(reply, 0, 8) != slice(request, 0, 8)) begin
      check_failed("reply", $sformatf("reply of %0d bytes does not answer the request: %s", reply.size(), hex(reply)));
      return;
    end
    foreach (operations[index]) begin
      host_result_t result;
      result.status = reply[8 + 8 * index];
      result.data = get32(reply, 12 + 8 * index);
      if (get32(reply, 8 + 8 * index) & 32'h00FF_FFFF)
        check_failed("reply", $sformatf("result %0d has non-zero padding bytes", index));
      if (operations[index].opcode == WRITE && result.data != 0)
        check_failed("reply", $sformatf("write result %0d carries data %08h", index, result.data));
      results.push_back(result);
    end
  endfunction

  // One exchange as the host rules have it: a new sequence number, the request repeated
  // unchanged when no reply comes, and the first reply with that number taken. A repeat is
  // an error unless the caller allows it, because the card drops a request only while it is
  // busy or in reset.
  task automatic exchange(int host, host_ops_t operations, output host_results_t results,
                          input bit repeats_allowed = 1'b0, input int attempts = 4, input real limit_ns = -1.0);
    if (exchange_wanted)
      check_failed("sequence", "two exchanges at once");
    exchange_host = host;
    exchange_operations = operations;
    exchange_repeats = repeats_allowed;
    exchange_attempts = attempts;
    exchange_limit_ns = limit_ns;
    exchange_wanted = 1'b1;
    wait (!exchange_wanted);
    results = exchange_results;
  endtask

  // The simulator inlines a task at every call, so every exchange is made by one process and
  // the callers only hand it their request
  int exchange_host;
  host_ops_t exchange_operations;
  host_results_t exchange_results;
  bit exchange_repeats;
  int exchange_attempts;
  real exchange_limit_ns;
  bit exchange_wanted = 1'b0;

  initial forever begin
    wait (exchange_wanted);
    exchange_once(exchange_host, exchange_operations, exchange_results, exchange_repeats, exchange_attempts,
                  exchange_limit_ns);
    exchange_wanted = 1'b0;
  end

  task automatic exchange_once(int host, host_ops_t operations, output host_results_t results,
                               input bit repeats_allowed, input int attempts, input real limit_ns);
    logic [15:0] sequence_number;
    octets_t request;
    real sent_ns;
    int found;
    sequence_number = 16'(next_sequence[host]++);
    request = request_bytes(sequence_number, operations);
    if (limit_ns < 0.0)
      limit_ns = reply_limit_ns(operations.size());
    results = {};
    for (int attempt = 0; attempt < attempts; attempt++) begin
      if (attempt > 0) begin
        retries++;
        extra_replies[host * 65536 + sequence_number]++;
        if (!repeats_allowed)
          check_failed("reply", $sformatf("no reply from host %0d's request %0d within %0.0f ns", host,
                                          sequence_number, limit_ns));
      end
      sent_ns = $realtime;
      send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
      await_reply(host, sequence_number, sent_ns, limit_ns, found);
      if (found >= 0) begin
        check_reply(request, arrivals[found].payload, operations, results);
        return;
      end
    end
    check_failed("reply", $sformatf("host %0d's request %0d never answered after %0d attempts", host,
                                    sequence_number, attempts));
    foreach (operations[index])
      results.push_back('{status: 8'hFF, data: 32'h0});
  endtask

  // Request kept for repeats
  task automatic send_request(int host, host_ops_t operations, output octets_t request,
                              output logic [15:0] sequence_number);
    sequence_number = 16'(next_sequence[host]++);
    request = request_bytes(sequence_number, operations);
    send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
  endtask

  task automatic collect_reply(int host, octets_t request, host_ops_t operations, real after_ns,
                               output host_results_t results, output bit answered);
    int found;
    await_reply(host, get16(request, 2), after_ns, reply_limit_ns(operations.size()), found);
    answered = found >= 0;
    results = {};
    if (answered)
      check_reply(request, arrivals[found].payload, operations, results);
  endtask

  // Repeat after a lost reply
  task automatic resend(int host, octets_t request, host_ops_t operations, output host_results_t results);
    bit answered;
    real sent_ns;
    sent_ns = $realtime;
    send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    collect_reply(host, request, operations, sent_ns, results, answered);
    if (!answered) begin
      check_failed("reply", $sformatf("no reply to the repeat of request %0d", get16(request, 2)));
      foreach (operations[index])
        results.push_back('{status: 8'hFF, data: 32'h0});
    end
  endtask

  // Quiet time for one host
  task automatic expect_silence(int host, real from_ns, real quiet_ns, string what);
    #(quiet_ns);
    foreach (arrivals[index])
      if (arrivals[index].host == host && arrivals[index].at >= from_ns && !arrivals[index].claimed) begin
        check_failed("silence", $sformatf("%s was answered at %0.3f ns", what, arrivals[index].at));
        arrivals[index].claimed = 1'b1;
      end
  endtask

  // OPERATIONS
  function automatic host_op_t read_op(int address);
    return '{opcode: READ, address: 28'(address), data: 32'h0};
  endfunction

  function automatic host_op_t write_op(int address, logic [31:0] data);
    return '{opcode: WRITE, address: 28'(address), data: data};
  endfunction

  task automatic read_one(int host, int address, output host_result_t result);
    host_results_t results;
    exchange(host, '{read_op(address)}, results);
    result = results[0];
  endtask

  task automatic write_one(int host, int address, logic [31:0] data, output host_result_t result);
    host_results_t results;
    exchange(host, '{write_op(address, data)}, results);
    result = results[0];
  endtask

  function automatic void expect_status(string check, string what, host_result_t result, int status);
    if (plant(check))
      status = status ^ 1;
    if (result.status != status)
      check_failed(check, $sformatf("%s: status %0d, expected %0d", what, result.status, status));
  endfunction

  function automatic void expect_value(string check, string what, host_result_t result, logic [31:0] value,
                                       logic [31:0] field = 32'hFFFF_FFFF);
    if (plant(check))
      value = value ^ 32'h1;
    if (result.status != 0 || (result.data & field) != (value & field))
      check_failed(check, $sformatf("%s: status %0d data %08h, expected status 0 data %08h (bits %08h)", what,
                                    result.status, result.data, value & field, field));
  endfunction

  // Documented field of each register
  function automatic logic [31:0] field_of(int address);
    if (address == 'h10) return 32'h1;
    if (address == 'h11 || address == 'h12) return 32'h3FF;
    if (address == 'h14) return 32'hF;
    if (address >= 'h20 && address <= 'h3B) return 32'hFFFF;
    if (address >= 'h48 && address <= 'h50) return 32'h8000_01FF;
    if (address >= 'h1000 && address <= 'h13AF) return 32'h3FFFF;
    if (address >= 'h4000 && address <= 'h6FFF) return 32'h3F;
    return 32'hFFFF_FFFF;
  endfunction

  // TRIGGER SIDE
  // A soft reset stops the outputs after its reply. Comparison stops there and resumes as
  // after a clock loss, and the scoreboard also requires a gap in the frames.
  real soft_reset_ns [$];
  real soft_window_end_ns [$];                     // -1 while the outputs are not back

  // The output pins may leave the bit grid while the soft reset restarts the output cells
  function automatic bit in_soft_reset(real time_ns);
    foreach (soft_reset_ns[index])
      if (time_ns >= soft_reset_ns[index] && (soft_window_end_ns[index] < 0.0 || time_ns < soft_window_end_ns[index]))
        return 1'b1;
    return 1'b0;
  endfunction
  bit host_done = 1'b0;
  real host_done_ns = 0.0;

  task automatic wait_time(real target_ns);
    if (target_ns > $realtime)
      #(target_ns - $realtime);
  endtask

  function automatic real first_care_ns();
    for (int row = 0; row < rows; row++)
      if (row_care[row] != 0)
        return expected_start_ns(row);
    return 0.0;
  endfunction

  function automatic int row_after(real time_ns);
    for (int row = 0; row < rows; row++)
      if (expected_start_ns(row) >= time_ns)
        return row;
    return rows - 1;
  endfunction

  // CARD STATE
  task automatic wait_running(int host, real limit_us, string what);
    host_results_t results;
    host_result_t result;
    real deadline;
    logic [31:0] running;
    deadline = $realtime + limit_us * 1000.0;
    result.data = 0;
    running = plant("running") ? 32'h0000_0104 : 32'h4;
    // Right after a soft reset the card may still drop a request, so repeats are allowed here
    while ($realtime < deadline) begin
      exchange(host, '{read_op('h02)}, results, 1'b1);
      result = results[0];
      if (result.status == 0 && result.data[2])
        break;
      #2000.0;
    end
    if (!(result.status == 0 && (result.data & running) == running))
      check_failed("running", $sformatf("%s: bunch domains not running within %0.0f us, clock register %08h",
                                        what, limit_us, result.data));
  endtask

  task automatic wait_network(int host);
    host_results_t results;
    real deadline;
    int found;
    octets_t request;
    logic [15:0] sequence_number;
    deadline = $realtime + 200000.0;
    found = -1;
    phy.monitoring = 1'b1;
    // The card answers once its Ethernet PLL has locked, so early requests may go unanswered
    while (found < 0 && $realtime < deadline) begin
      sequence_number = 16'(next_sequence[host]);
      request = request_bytes(sequence_number, '{read_op('h00)});
      send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
      await_reply(host, sequence_number, $realtime, 10000.0, found);
      if (found < 0)
        extra_replies[host * 65536 + sequence_number] += 2;
    end
    next_sequence[host]++;
    if (found < 0)
      check_failed("running", "no reply within 200 us of the first request");
    else
      $display("top_tb: host: card answers at %0.3f ns", arrivals[found].at);
  endtask

  // ADDRESSES (D4)
  task automatic address_checks(int host);
    octets_t frame;
    real from_ns;
    int found;
    peer_t me;
    me = peer(host);

    // ARP for the card's own address
    from_ns = $realtime;
    void'(phy.queue_frame(arp_request_frame(me, BROADCAST, card_ip(4'(host_slot)))));
    found = -1;
    while (found < 0 && $realtime < from_ns + 20000.0) begin
      foreach (arrivals[index])
        if (found < 0 && arrivals[index].arp && !arrivals[index].claimed && arrivals[index].at >= from_ns)
          found = index;
      #100.0;
    end
    if (found >= 0)
      arrivals[found].claimed = 1'b1;
    if (found < 0 || plant("arp"))
      check_failed("arp", $sformatf("no ARP reply for %s", ip_text(card_ip(4'(host_slot)))));

    from_ns = $realtime;
    void'(phy.queue_frame(arp_request_frame(me, BROADCAST, card_ip(4'(host_other_slot)))));
    expect_silence(host, from_ns, 10000.0, $sformatf("ARP for the other slot's %s", ip_text(card_ip(4'(host_other_slot)))));

    // Requests to the other slot's addresses
    from_ns = $realtime;
    send_payload(host, request_bytes(16'hE000, '{read_op('h00)}), card_mac(4'(host_other_slot)),
                 card_ip(4'(host_other_slot)));
    send_payload(host, request_bytes(16'hE001, '{read_op('h00)}), card_mac(4'(host_slot)),
                 card_ip(4'(host_other_slot)));
    expect_silence(host, from_ns, 20000.0, "a request to the other slot's address");
    if (plant("silence")) begin
      arrival_t fake;
      fake.at = $realtime;
      fake.host = host;
      fake.claimed = 1'b0;
      fake.arp = 1'b0;
      arrivals.push_back(fake);
      expect_silence(host, fake.at, 0.0, "planted arrival");
    end
  endtask

  // REGISTER BASICS
  task automatic identity_checks(int host);
    host_results_t results;
    exchange(host, '{read_op('h00), read_op('h01), read_op('h02), write_op('h00, 32'h1234_5678), read_op('h00),
                     read_op('h08), '{opcode: 4'd3, address: 28'h10, data: 32'h0}, read_op('h7FFFF),
                     write_op('h40, 32'h0)}, results);
    expect_value("identity", "identity", results[0], 32'h5A1A_D0F1);
    expect_status("identity", "build", results[1], 0);
    expect_status("protocol", "write to identity", results[3], 6);
    expect_value("identity", "identity after the write", results[4], 32'h5A1A_D0F1);
    expect_status("protocol", "read of 0x00008", results[5], 1);
    expect_status("protocol", "opcode 3", results[6], 1);
    expect_status("protocol", "read of 0x7FFFF", results[7], 1);
    expect_status("protocol", "write to grid", results[8], 6);
    if (results[2].status == 0 && results[2].data[31:16] != 0)
      check_failed("clock", $sformatf("clock register %08h counts losses before any", results[2].data));
  endtask

  // Malformed requests
  task automatic malformed_checks(int host);
    octets_t request;
    real from_ns;
    from_ns = $realtime;
    request = request_bytes(16'hE101, '{read_op('h00), read_op('h01)});
    request[5] = 8'd3;                             // count above the length
    send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    #3000.0;
    request = request_bytes(16'hE102, '{read_op('h00)});
    request[5] = 8'd0;                             // count zero
    void'(request.pop_back());
    send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    #3000.0;
    request = request_bytes(16'hE103, '{read_op('h00)});
    request.push_back(8'h00);                      // one byte too many
    send_payload(host, request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    expect_silence(host, from_ns, 15000.0, "a malformed request");
  endtask

  // LOADS
  logic [19:0] load_address [$];
  logic [31:0] load_data [$];

  task automatic read_load_file(string path);
    int handle;
    logic [19:0] address;
    logic [31:0] data;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      check_failed("load", $sformatf("cannot open %s", path));
      return;
    end
    skip_comment(handle);
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      load_address.push_back(address);
      load_data.push_back(data);
    end
    if (!$feof(handle) || load_address.size() == 0)
      check_failed("load", $sformatf("%s cannot be read after write %0d", path, load_address.size()));
    $fclose(handle);
  endtask

  // Writes in requests of up to 64 operations. Every write must be done, with the run bit
  // cleared by the first and set again by the last.
  task automatic load_writes(int host, logic [19:0] addresses [$], logic [31:0] values [$]);
    host_ops_t operations;
    host_results_t results;
    int first;
    first = 0;
    for (int index = 0; index < addresses.size(); index++) begin
      operations.push_back(write_op(addresses[index], values[index]));
      if (operations.size() == 64 || index == addresses.size() - 1) begin
        exchange(host, operations, results);
        foreach (results[position])
          expect_status("load", $sformatf("write %05h <= %08h", addresses[first + position],
                                          values[first + position]), results[position], 0);
        operations = {};
        first = index + 1;
      end
    end
    $display("top_tb: host: %0d writes loaded by %0.3f ns", addresses.size(), $realtime);
  endtask

  // Read back
  task automatic read_back(int host, bit with_tables);
    host_ops_t operations;
    host_results_t results;
    int picked [$];
    int last_area;
    last_area = -1;
    for (int index = 0; index < load_address.size(); index++) begin
      int area;
      area = load_address[index] >= 'h4000 ? 3 : load_address[index] >= 'h1200 ? 2 :
             load_address[index] >= 'h1000 ? 1 : 0;
      if (load_address[index] == 'h10 || (area != 0 && !with_tables))
        continue;
      if (with_tables || area == 0 || area != last_area || index % 97 == 0)
        picked.push_back(index);
      last_area = area;
    end
    for (int start = 0; start < picked.size(); start += 64) begin
      operations = {};
      for (int index = start; index < picked.size() && index < start + 64; index++)
        operations.push_back(read_op(load_address[picked[index]]));
      exchange(host, operations, results);
      foreach (results[position]) begin
        int index;
        index = picked[start + position];
        expect_value("table", $sformatf("read back %05h", load_address[index]), results[position],
                     load_data[index], field_of(load_address[index]));
      end
    end
    // Rank entries left at their default
    if (!with_tables) begin
      $display("top_tb: host: %0d values read back", picked.size());
      return;
    end
    operations = {};
    for (int table_index = 0; table_index < 12; table_index++)
      operations.push_back(read_op('h4000 + 1024 * table_index + 1023 - 37 * table_index));
    exchange(host, operations, results);
    foreach (results[position])
      expect_value("table", $sformatf("default rank of table %0d", position), results[position],
                   (1023 - 37 * position) >> 4, 32'h3F);
    $display("top_tb: host: %0d values read back", picked.size() + 12);
  endtask

  // Load over Ethernet before the links start
  task automatic host_prepare(int host);
    host_results_t results;
    host_result_t result;
    wait_network(host);
    address_checks(host);
    identity_checks(host);
    malformed_checks(host);
    wait_running(host, 400.0, "power-up");

    if (host_load_file != "")
      read_load_file(host_load_file);
    if (host_offsets_file != "" && host_skip_offsets == 0)
      read_load_file(host_offsets_file);
    if (load_address.size() == 0)
      return;

    // Refused while running
    exchange(host, '{write_op('h11, 32'd7), read_op('h11), write_op('h4005, 32'h3F), write_op('h48, 32'h8000_0001)},
             results);
    expect_status("refused", "seed_thr write while running", results[0], 2);
    expect_value("refused", "seed_thr after the refused write", results[1], 32'd1, 32'h3FF);
    expect_status("refused", "rank write while running", results[2], 2);
    expect_status("refused", "offset write while running", results[3], 2);

    load_address.push_front(20'h00010);
    load_data.push_front(32'h0);
    load_address.push_back(20'h00010);
    load_data.push_back(32'h1);
    load_writes(host, load_address, load_data);
    read_back(host, host_test == "tables");
    read_one(host, 'h10, result);
    expect_value("load", "run bit", result, 32'h1, 32'h1);
  endtask

  // COUNTERS
  // Every fault and network counter may only grow between two reads, modulo 65,536 with
  // less than half the range between reads.
  logic [31:0] counter_first [int];
  logic [31:0] counter_last [int];

  // The counter reads are made by one process too
  int counter_host = 1;
  string counter_when = "";
  bit counter_wanted = 1'b0;

  task automatic read_counters(int host, string when);
    counter_host = host;
    counter_when = when;
    counter_wanted = 1'b1;
    wait (!counter_wanted);
  endtask

  initial forever begin
    wait (counter_wanted);
    read_all_counters(counter_host, counter_when);
    counter_wanted = 1'b0;
  end

  task automatic read_all_counters(int host, string when);
    host_ops_t operations;
    host_results_t results;
    int addresses [$];
    for (int address = 'h04; address <= 'h07; address++)
      addresses.push_back(address);
    // The disagreement counters follow in a request of their own
    for (int address = 'h200; address < 'h290; address++)
      if (address % 4 != 3)
        addresses.push_back(address);
    addresses.push_back('h02);
    // The network counters are read by the first request, whose own frame is already counted
    // as received and whose reply not yet as sent
    if (counter_first.size() == 0) begin
      counter_first_sent = requests_sent + 1;
      counter_first_arrivals = arrivals.size();
    end
    counter_last_sent = requests_sent + 1;
    counter_last_arrivals = arrivals.size();
    for (int start = 0; start < addresses.size(); start += 64) begin
      operations = {};
      for (int index = start; index < addresses.size() && index < start + 64; index++)
        operations.push_back(read_op(addresses[index]));
      exchange(host, operations, results);
      foreach (results[position])
        void'(take_counter(when, addresses[start + position], results[position]));
    end
    read_disagreements(host, when);
  endtask

  function automatic bit take_counter(string when, int address, host_result_t result);
    if (result.status != 0) begin
      check_failed("counter", $sformatf("%s: read of %05h gave status %0d", when, address, result.status));
      return 1'b0;
    end
    if (counter_last.exists(address))
      for (int half = 0; half < 2; half++) begin
        logic [15:0] old_value, new_value;
        old_value = counter_last[address][16 * half +: 16];
        new_value = result.data[16 * half +: 16];
        if (address == 'h02 && half == 0)
          continue;
        if (plant("counter"))
          new_value = old_value - 16'd1;
        if (16'(new_value - old_value) >= 16'h8000)
          check_failed("counter", $sformatf("%s: counter %05h bits %0d:%0d went from %0d to %0d", when, address,
                                            16 * half + 15, 16 * half, old_value, new_value));
      end
    if (!counter_first.exists(address))
      counter_first[address] = result.data;
    counter_last[address] = result.data;
    return 1'b1;
  endfunction

  // DISAGREEMENTS
  // The model's entries, one per link and event with another event number: 1 when it counts
  // a disagreement, 0 when the link is zeroed for another reason, 2 when the link is masked.
  // An event is counted between its reference header at the pins and its output header.
  localparam real COUNT_EARLY_NS = LATENCY_BITS * BIT_NS + 50.0;
  localparam real COUNT_LATE_NS = 50.0;

  int disagree_event [$];
  int disagree_link [$];
  int disagree_counted [$];
  bit disagree_loaded = 1'b0;

  // Bunch-domain resets, from the reset until the outputs are back, in which the card's
  // link states need not follow the model
  real count_pause_start [$];
  real count_pause_end [$];                        // -1 while open
  int counted_losses = 0;

  // Previous read, with the span in which the card can have made it
  bit disagree_valid = 1'b0;
  logic [15:0] disagree_count [LINKS];
  real disagree_first_ns = 0.0;
  real disagree_last_ns = 0.0;
  string disagree_when = "";

  task automatic read_disagree_file();
    int handle;
    int event_index, link, counted;
    disagree_loaded = 1'b1;
    handle = $fopen(host_disagree_file, "r");
    if (handle == 0) begin
      check_failed("disagreement", $sformatf("cannot open %s", host_disagree_file));
      return;
    end
    skip_comment(handle);
    while ($fscanf(handle, "%d %d %d", event_index, link, counted) == 3) begin
      if (link < 0 || link >= LINKS || counted < 0 || counted > 2)
        check_failed("disagreement", $sformatf("%s: entry %0d %0d %0d", host_disagree_file, event_index, link,
                                               counted));
      disagree_event.push_back(event_index);
      disagree_link.push_back(link);
      disagree_counted.push_back(counted);
    end
    if (!$feof(handle))
      check_failed("disagreement", $sformatf("%s cannot be read after entry %0d", host_disagree_file,
                                             disagree_event.size()));
    $fclose(handle);
  endtask

  function automatic real event_output_ns(int event_index);
    int row;
    row = event_index - row_event[0];
    if (row >= 0 && row < rows && row_event[row] == event_index)
      return expected_start_ns(row);
    for (row = 0; row < rows; row++)
      if (row_event[row] == event_index)
        return expected_start_ns(row);
    return expected_start_ns(0) + (event_index - row_event[0]) * FRAME_BITS * BIT_NS;
  endfunction

  function automatic bit in_count_pause(real from_ns, real to_ns);
    foreach (count_pause_start[index])
      if (count_pause_start[index] < to_ns && (count_pause_end[index] < 0.0 || count_pause_end[index] > from_ns))
        return 1'b1;
    return 1'b0;
  endfunction

  // The earliest start, within 30 us, of a read that no counted event can straddle
  function automatic real quiet_read_ns(real from_ns, real length_ns);
    real start_ns;
    real output_ns;
    bit moved;
    start_ns = from_ns;
    do begin
      moved = 1'b0;
      foreach (disagree_event[index])
        if (disagree_counted[index] == 1) begin
          output_ns = event_output_ns(disagree_event[index]);
          if (output_ns + COUNT_LATE_NS > start_ns && output_ns - COUNT_EARLY_NS < start_ns + length_ns) begin
            start_ns = output_ns + COUNT_LATE_NS;
            moved = 1'b1;
          end
        end
    end while (moved && start_ns < from_ns + 30000.0);
    return start_ns;
  endfunction

  task automatic read_disagreements(int host, string when);
    host_ops_t operations;
    host_results_t results;
    octets_t request;
    logic [15:0] sequence_number;
    logic [15:0] counts [LINKS];
    bit answered;
    bit valid;
    real first_ns, last_ns, quiet_ns;
    if (host_disagree_file == "") begin
      check_failed("disagreement", $sformatf("%s: the run gives no model disagreements", when));
      return;
    end
    if (!disagree_loaded)
      read_disagree_file();
    // The request, the 36 reads and the reply take about 15 us
    quiet_ns = quiet_read_ns($realtime, 16000.0);
    if (quiet_ns < $realtime + 30000.0)
      wait_time(quiet_ns);

    for (int link = 0; link < LINKS; link++)
      operations.push_back(read_op('h203 + 4 * link));
    send_request(host, operations, request, sequence_number);
    phy.wait_wire_empty();
    first_ns = $realtime;
    collect_reply(host, request, operations, first_ns, results, answered);
    if (!answered) begin
      check_failed("reply", $sformatf("%s: no reply to the read of the disagreement counters", when));
      check_failed("disagreement", $sformatf("%s: counters not read", when));
      disagree_valid = 1'b0;
      return;
    end
    // The reads are made before the reply's first byte
    last_ns = last_reply_ns - (42 + 8 + 8 * LINKS) * 8.0;
    valid = 1'b1;
    foreach (results[link]) begin
      valid = take_counter(when, 'h203 + 4 * link, results[link]) && valid;
      counts[link] = results[link].data[15:0];
    end
    if (!valid) begin
      check_failed("disagreement", $sformatf("%s: the counters cannot be compared with the model", when));
      disagree_valid = 1'b0;
      return;
    end
    if (disagree_valid)
      compare_disagreements(when, counts, first_ns, last_ns);
    disagree_valid = 1'b1;
    disagree_count = counts;
    disagree_first_ns = first_ns;
    disagree_last_ns = last_ns;
    disagree_when = when;
  endtask

  // Growth of each counter against the model's events between the two reads. An event that
  // may fall on either side of a read, or in a reset, widens the bound by one.
  function automatic void compare_disagreements(string when, logic [15:0] counts [LINKS], real first_ns,
                                                real last_ns);
    int lower [LINKS];
    int upper [LINKS];
    int grown, total, total_lower, total_upper;
    real output_ns;
    bit maybe, surely;
    string open_events;
    open_events = "";
    foreach (lower[link]) begin
      lower[link] = 0;
      upper[link] = 0;
    end
    foreach (disagree_event[index]) begin
      output_ns = event_output_ns(disagree_event[index]);
      maybe = output_ns + COUNT_LATE_NS > disagree_first_ns && output_ns - COUNT_EARLY_NS < last_ns;
      surely = output_ns - COUNT_EARLY_NS > disagree_last_ns && output_ns + COUNT_LATE_NS < first_ns;
      if (in_count_pause(output_ns - COUNT_EARLY_NS, output_ns + COUNT_LATE_NS)) begin
        if (maybe && disagree_counted[index] != 2) begin
          upper[disagree_link[index]]++;
          open_events = {open_events, $sformatf(" %0d/%0d in a reset", disagree_event[index], disagree_link[index])};
        end
      end else if (disagree_counted[index] == 1) begin
        lower[disagree_link[index]] += surely;
        upper[disagree_link[index]] += maybe;
        if (maybe && !surely)
          open_events = {open_events, $sformatf(" %0d/%0d at a read", disagree_event[index], disagree_link[index])};
      end
    end
    if (plant("disagreement")) begin
      lower[0] = upper[0] + 1;
      upper[0] = lower[0];
    end
    total = 0;
    total_lower = 0;
    total_upper = 0;
    foreach (counts[link]) begin
      grown = int'(16'(counts[link] - disagree_count[link]));
      total += grown;
      total_lower += lower[link];
      total_upper += upper[link];
      if (grown < lower[link] || grown > upper[link])
        check_failed("disagreement", $sformatf("%s to %s: link %0d counted %0d disagreements, the model %0d to %0d",
                                               disagree_when, when, link, grown, lower[link], upper[link]));
    end
    if (open_events != "")
      open_events = {", open (event/link):", open_events};
    $display("top_tb: host: disagreements from %s to %s: %0d counted, the model gives %0d to %0d%s", disagree_when,
             when, total, total_lower, total_upper, open_events);
  endfunction

  int counter_first_sent, counter_last_sent;
  int counter_first_arrivals, counter_last_arrivals;

  // Frame counts against the host's own tally
  function automatic void expect_frame_counts(string when);
    int received, sent;
    received = counter_last_sent - counter_first_sent;
    sent = counter_last_arrivals - counter_first_arrivals;
    if (plant("frame_count"))
      sent++;
    if (counter_step('h04, 1) != received || counter_step('h04, 0) != sent)
      check_failed("frame_count", $sformatf("%s: frames received grew by %0d and sent by %0d, the host sent %0d and took %0d",
                                            when, counter_step('h04, 1), counter_step('h04, 0), received, sent));
  endfunction

  function automatic int counter_step(int address, int half);
    return int'(16'(counter_last[address][16 * half +: 16] - counter_first[address][16 * half +: 16]));
  endfunction

  logic [31:0] counter_mark [int];

  function automatic int counter_step_since_mark(int address, int half);
    return int'(16'(counter_last[address][16 * half +: 16] - counter_mark[address][16 * half +: 16]));
  endfunction

  // SPY BUFFER
  int spy_rows = 0;
  int spy_event [];
  int spy_care [];
  logic [31:0] spy_word [];                        // [row * 256 + word]

  task automatic read_spy_file();
    int handle;
    int event_index, care;
    logic [31:0] word;
    int count;
    int loaded_events [$];
    int loaded_cares [$];
    logic [31:0] loaded_words [$];
    handle = $fopen(host_spy_file, "r");
    if (handle == 0) begin
      check_failed("spy", $sformatf("cannot open %s", host_spy_file));
      return;
    end
    skip_comment(handle);
    while ($fscanf(handle, "%d %d", event_index, care) == 2) begin
      loaded_events.push_back(event_index);
      loaded_cares.push_back(care);
      for (int index = 0; index < SPY_WORDS; index++) begin
        count = $fscanf(handle, "%h", word);
        if (count != 1) begin
          check_failed("spy", $sformatf("%s: event %0d has fewer than 256 words", host_spy_file, event_index));
          $fclose(handle);
          return;
        end
        loaded_words.push_back(word);
      end
    end
    if (!$feof(handle) || loaded_events.size() == 0)
      check_failed("spy", $sformatf("%s cannot be read after event %0d", host_spy_file, loaded_events.size()));
    $fclose(handle);
    spy_rows = loaded_events.size();
    spy_event = new[spy_rows];
    spy_care = new[spy_rows];
    spy_word = new[spy_rows * SPY_WORDS];
    for (int row = 0; row < spy_rows; row++) begin
      spy_event[row] = loaded_events[row];
      spy_care[row] = loaded_cares[row];
    end
    for (int index = 0; index < spy_rows * SPY_WORDS; index++)
      spy_word[index] = loaded_words[index];
  endtask

  function automatic int spy_row_of_event(int event_index);
    for (int row = 0; row < spy_rows; row++)
      if (spy_event[row] == event_index)
        return row;
    return -1;
  endfunction

  function automatic int event_at(real time_ns);
    return row_event[row_after(time_ns)];
  endfunction

  typedef struct {
    logic [31:0] status;
    int          first_row;                        // spy row of the first captured event, -1 if unknown
  } spy_state_t;

  task automatic read_spy_status(int host, output host_result_t result);
    read_one(host, 'h62, result);
  endtask

  // Arms with a tag, waits for the freeze and finds the captured events in the model. The
  // first event must be one whose tower read begins after the arm reached the card.
  task automatic spy_capture(int host, logic [7:0] tag, output int first_row, output real armed_ns);
    host_result_t result;
    real sent_ns;
    sent_ns = $realtime;
    write_one(host, 'h61, {24'h0, tag}, result);
    armed_ns = $realtime;
    expect_status("spy", $sformatf("spy arm with tag %0d", tag), result, 0);
    spy_frozen(host, sent_ns, armed_ns, first_row);
  endtask

  task automatic spy_frozen(int host, real sent_ns, real armed_ns, output int first_row);
    host_result_t result;
    real deadline;
    int earliest, latest;
    first_row = -1;
    deadline = $realtime + 200000.0;
    do begin
      #5000.0;
      read_spy_status(host, result);
    end while (!(result.status == 0 && result.data[1]) && $realtime < deadline);
    if (!(result.status == 0 && result.data[1] && !result.data[0])) begin
      check_failed("spy", $sformatf("spy buffer not frozen 200 us after the arm, status register %08h",
                                    result.data));
      return;
    end
    // Tower reads begin 40 processing cycles after the reference header, which leaves the card
    // again 576 bit times later
    earliest = row_after(sent_ns + LATENCY_BITS * BIT_NS - 40 * 12.5 - 400.0);
    latest = row_after(armed_ns + LATENCY_BITS * BIT_NS - 40 * 12.5 + 400.0);
    for (int row = earliest; row <= latest; row++)
      if ((row_word[row * ROW_WORDS] & 12'hFFF) == result.data[27:16])
        first_row = spy_row_of_event(row_event[row]);
    if (first_row < 0)
      check_failed("spy", $sformatf("first captured event number %03h is none of the events %0d to %0d whose tower read follows the arm",
                                    result.data[27:16], row_event[earliest], row_event[latest]));
    else
      $display("top_tb: host: spy armed at %0.3f ns captured events %0d to %0d", armed_ns, spy_event[first_row],
               spy_event[first_row] + SPY_EVENTS - 1);
  endtask

  // Reads the words of the captured events and compares them with the model. Words 219 to 223
  // and 248 to 255 have no content in the interface and are not read. Every event gives its
  // mask and number, every eighth and the listed ones their frames, and the listed ones their
  // towers, unless +HOST_SPY_FULL asks for every word.
  task automatic spy_compare(int host, int first_row, int full_events [$]);
    host_ops_t operations;
    host_results_t results;
    int addresses [$];
    int expected_rows [$];
    int mismatched;
    mismatched = 0;
    if (first_row < 0 || first_row + SPY_EVENTS > spy_rows) begin
      check_failed("spy", "no captured events to compare");
      return;
    end
    for (int slot = 0; slot < SPY_EVENTS; slot++) begin
      bit full;
      bit frames;
      full = host_spy_full != 0;
      foreach (full_events[index])
        if (full_events[index] == slot)
          full = 1'b1;
      frames = full || slot % 8 == 3;
      if (spy_care[first_row + slot] == 0)
        check_failed("spy", $sformatf("captured event %0d is one the model leaves uncompared", spy_event[first_row + slot]));
      for (int word = 0; word < SPY_WORDS; word++)
        if ((full && word < 216) || (word >= 216 && word <= 218) || (frames && word >= 224 && word < 248)) begin
          addresses.push_back('h10000 + SPY_WORDS * slot + word);
          expected_rows.push_back(first_row + slot);
        end
    end
    for (int start = 0; start < addresses.size(); start += 64) begin
      operations = {};
      for (int index = start; index < addresses.size() && index < start + 64; index++)
        operations.push_back(read_op(addresses[index]));
      exchange(host, operations, results);
      foreach (results[position]) begin
        int index, word;
        logic [31:0] expected;
        index = start + position;
        word = addresses[index] % SPY_WORDS;
        expected = spy_word[expected_rows[index] * SPY_WORDS + word];
        if (plant("spy"))
          expected = expected ^ 32'h0001_0000;
        if (results[position].status != 0 || results[position].data != expected) begin
          mismatched++;
          check_failed("spy", $sformatf("spy word %0d of event %0d: status %0d data %08h, expected %08h", word,
                                        spy_event[expected_rows[index]], results[position].status,
                                        results[position].data, expected));
        end
      end
    end
    $display("top_tb: host: %0d spy words compared, %0d differ", addresses.size(), mismatched);
  endtask

  // A request of 64 spy reads whose last byte reaches the card just before the bunch clock
  // stops. The loss is declared 0.96 us later and clears frozen, so every read that starts after
  // that must be refused with zero data, and the reads before it must return the capture.
  task automatic spy_reads_across_loss(int host, int first_row, int loss);
    host_ops_t operations;
    host_results_t results;
    octets_t request, frame;
    logic [15:0] sequence_number;
    logic [31:0] expected;
    int id, done_reads, refused, limit;
    real sent_ns, arrived_ns;
    bit answered;
    if (first_row < 0 || first_row + SPY_EVENTS > spy_rows) begin
      check_failed("spy", "no capture to read across the clock loss");
      return;
    end
    for (int slot = 0; slot < SPY_EVENTS; slot++)
      operations.push_back(read_op('h10000 + SPY_WORDS * slot + 218));
    sequence_number = 16'(next_sequence[host]++);
    request = request_bytes(sequence_number, operations);
    frame = udp_request_frame(peer(host), card_mac(4'(host_slot)), card_ip(4'(host_slot)), request);

    // Preamble, SFD and frame at 8 ns a byte, so that the last byte arrives 200 ns before the loss
    phy.wait_wire_empty();
    sent_ns = loss_start_ns[loss] - (frame.size() + 8) * 8.0 - 200.0;
    if ($realtime > sent_ns)
      check_failed("sequence", $sformatf("the host reached the clock loss at %0.3f ns too late for the spy reads",
                                         loss_start_ns[loss]));
    wait_time(sent_ns);
    sent_ns = $realtime;
    id = phy.queue_frame(frame);
    requests_sent++;
    phy.wait_sent(id);
    arrived_ns = phy.frame_end[id];
    if (arrived_ns > loss_start_ns[loss])
      check_failed("sequence", $sformatf("the spy reads arrived at %0.3f ns, after the bunch clock stopped at %0.3f ns",
                                         arrived_ns, loss_start_ns[loss]));
    collect_reply(host, request, operations, sent_ns, results, answered);
    if (!answered) begin
      check_failed("reply", "no reply to the spy reads across the clock loss");
      return;
    end

    // A spy read takes at least the 7 Ethernet cycles in which its data follow it, and the
    // synchronizers of the loss and of frozen add less than 200 ns to the 0.96 us
    limit = int'($floor((loss_start_ns[loss] + 960.0 + 200.0 - arrived_ns) / 56.0));
    done_reads = 0;
    refused = 0;
    foreach (results[index]) begin
      expected = spy_word[(first_row + index) * SPY_WORDS + 218];
      if (results[index].status == 0) begin
        done_reads++;
        if (refused > 0)
          check_failed("spy", $sformatf("spy read %0d done after a refused one", index));
        if (results[index].data != expected)
          check_failed("spy", $sformatf("spy read %0d across the clock loss: data %08h, expected %08h", index,
                                        results[index].data, expected));
      end else if (results[index].status == 5) begin
        refused++;
        if (results[index].data != 0)
          check_failed("spy", $sformatf("spy read %0d refused with data %08h", index, results[index].data));
      end else
        check_failed("spy", $sformatf("spy read %0d across the clock loss: status %0d", index, results[index].status));
    end
    if (done_reads > limit)
      check_failed("spy", $sformatf("%0d spy reads done across the clock loss, and at most %0d can start before it is declared",
                                    done_reads, limit));
    $display("top_tb: host: spy reads arrived %0.3f ns before the clock loss, %0d done and %0d refused",
             loss_start_ns[loss] - arrived_ns, done_reads, refused);
  endtask

  function automatic int faulty_slot(int first_row);
    for (int slot = 0; slot < SPY_EVENTS && first_row + slot < spy_rows; slot++) begin
      logic [35:0] good;
      good = {spy_word[(first_row + slot) * SPY_WORDS + 217][3:0], spy_word[(first_row + slot) * SPY_WORDS + 216]};
      if ($countones(good) < LINKS - 1)
        return slot;
    end
    return -1;
  endfunction

  // LINK STATUS
  task automatic link_state(int host, int link, output int state);
    host_result_t result;
    read_one(host, 'h100 + link, result);
    state = result.status == 0 ? int'(result.data[1:0]) : -1;
  endtask

  task automatic wait_locked(int host, int link, string what);
    int state;
    real deadline;
    deadline = $realtime + 30000.0;
    do begin
      #2000.0;
      link_state(host, link, state);
    end while (state != 2 && $realtime < deadline);
    if (state != 2)
      check_failed("realign", $sformatf("%s: link %0d not Locked 30 us later, state %0d", what, link, state));
  endtask

  // A realign that acts shows the link out of Locked at once. One that does not act leaves it
  // Locked over the whole time a realignment would take.
  task automatic expect_realign(int host, int link, bit acts, string what);
    int state;
    link_state(host, link, state);
    if (plant("realign"))
      acts = !acts;
    if (acts) begin
      if (state == 2)
        check_failed("realign", $sformatf("%s: link %0d still Locked after the realign", what, link));
      wait_locked(host, link, what);
    end else begin
      for (int look = 0; look < 4; look++) begin
        if (state != 2) begin
          check_failed("realign", $sformatf("%s: link %0d left Locked (state %0d) without a new tag", what, link,
                                            state));
          break;
        end
        #2500.0;
        link_state(host, link, state);
      end
    end
  endtask

  octets_t realign_request;

  task automatic realign(int host, int link, logic [7:0] tag, int status, bit acts, string what,
                         input bit repeat_last = 1'b0);
    host_results_t results;
    logic [15:0] sequence_number;
    bit answered;
    real sent_ns;
    sent_ns = $realtime;
    if (repeat_last)
      send_payload(host, realign_request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    else
      send_request(host, '{write_op('h60, {18'h0, 6'(link), tag})}, realign_request, sequence_number);
    collect_reply(host, realign_request, '{write_op('h60, 0)}, sent_ns, results, answered);
    if (!answered)
      check_failed("reply", $sformatf("%s: no reply to the realign", what));
    else
      expect_status("tag", $sformatf("%s: realign link %0d tag %0d", what, link, tag), results[0], status);
    expect_realign(host, link, acts, what);
  endtask

  // PROBES
  // A request of 64 reads of one processing register. Across a reset its statuses must run
  // 0, then 3 or 4, then 0 again, and every 0 must carry the register's value.
  int probe_phase = 0;                             // 0 before, 1 in the reset, 2 after
  int probe_codes = 0;                             // bit per status seen in the reset

  task automatic probe(int host, logic [31:0] value, string what, int count, output bit all_done);
    host_ops_t operations;
    host_results_t results;
    repeat (count) operations.push_back(read_op(PROBE_ADDRESS));
    exchange(host, operations, results, 1'b1, 6);
    all_done = 1'b1;
    foreach (results[index]) begin
      logic [7:0] status;
      status = results[index].status;
      if (status != 0)
        all_done = 1'b0;
      if (status == 0 && results[index].data[9:0] != value[9:0])
        check_failed("reset_status", $sformatf("%s: read %0d done with %08h, expected %08h", what, index,
                                               results[index].data, value));
      if (status != 0 && status != 3 && status != 4 && status != 8'hFF)
        check_failed("reset_status", $sformatf("%s: read %0d gave status %0d", what, index, status));
      if (status == 3 || status == 4) begin
        probe_codes |= 1 << status;
        if (probe_phase == 2)
          check_failed("reset_status", $sformatf("%s: status %0d after accesses were done again", what, status));
        else
          probe_phase = 1;
      end else if (status == 0 && probe_phase == 1) begin
        probe_phase = 2;
        $display("top_tb: host: %s: first access done again at %0.3f ns", what, $realtime);
      end
    end
  endtask

  task automatic probe_through(int host, logic [31:0] value, string what, int required_codes, real limit_us,
                               input int count = 64);
    bit all_done;
    real deadline;
    probe_phase = 0;
    probe_codes = 0;
    deadline = $realtime + limit_us * 1000.0;
    do
      probe(host, value, what, count, all_done);
    while (!(all_done && (probe_phase == 2 || required_codes == 0)) && $realtime < deadline);
    if (plant("reset_status"))
      required_codes = required_codes | 1 << 5;
    if (!all_done || (required_codes != 0 && probe_phase != 2) || (probe_codes & required_codes) != required_codes)
      check_failed("reset_status", $sformatf("%s: statuses seen %b in the reset, %b needed, phase %0d", what,
                                             probe_codes, required_codes, probe_phase));
    $display("top_tb: host: %s: statuses %b seen before the accesses were done again", what, probe_codes);
  endtask

  // SOFT RESET
  octets_t soft_reset_request;

  task automatic soft_reset(int host, logic [7:0] tag, int status, bit acts, string what,
                            input bit with_read = 1'b0, input bit repeat_last = 1'b0);
    host_ops_t operations;
    host_results_t results;
    logic [15:0] sequence_number;
    bit answered;
    real sent_ns;
    operations.push_back(write_op('h03, {24'h0, tag}));
    if (with_read)
      operations.push_back(read_op('h11));
    sent_ns = $realtime;
    if (repeat_last)
      send_payload(host, soft_reset_request, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    else
      send_request(host, operations, soft_reset_request, sequence_number);
    collect_reply(host, soft_reset_request, operations, sent_ns, results, answered);
    if (!answered) begin
      check_failed("reply", $sformatf("%s: no reply to the soft reset", what));
      return;
    end
    expect_status("tag", $sformatf("%s: soft reset tag %0d", what, tag), results[0], status);
    if (with_read)
      expect_status("soft_reset", $sformatf("%s: read after a new soft-reset tag", what), results[1], acts ? 3 : 0);
    if (!acts && plant("soft_reset"))
      acts = 1'b1;
    if (acts)
      soft_reset_answered($sformatf("%s: soft reset tag %0d", what, tag));
  endtask

  // The scoreboard pauses from the reply, and the disagreement counts from a little before it
  function automatic void soft_reset_answered(string what);
    soft_reset_ns.push_back(last_reply_ns);
    soft_window_end_ns.push_back(-1.0);
    count_pause_start.push_back(last_reply_ns - 1000.0);
    count_pause_end.push_back(-1.0);
    $display("top_tb: host: %s answered at %0.3f ns", what, last_reply_ns);
  endfunction

  // The outputs are compared again from the eighth event after the return, so the host waits
  // for that before a repeat, whose absence of effect the scoreboard then sees
  task automatic wait_outputs_back(int host, string what);
    host_result_t result;
    foreach (soft_window_end_ns[index])
      if (soft_window_end_ns[index] < 0.0)
        soft_window_end_ns[index] = $realtime + 12 * FRAME_BITS * BIT_NS;
    for (; counted_losses < losses && loss_start_ns[counted_losses] < $realtime; counted_losses++) begin
      count_pause_start.push_back(loss_start_ns[counted_losses]);
      count_pause_end.push_back(-1.0);
    end
    wait_running(host, 400.0, what);
    for (int look = 0; look < 100; look++) begin
      read_one(host, 'h40, result);
      if (result.status == 0 && result.data[0])
        break;
      #2000.0;
    end
    if (!(result.status == 0 && result.data[0]))
      check_failed("running", $sformatf("%s: grid not acquired", what));
    #(12 * FRAME_BITS * BIT_NS);
    foreach (count_pause_end[index])
      if (count_pause_end[index] < 0.0)
        count_pause_end[index] = $realtime;
  endtask

  // SEQUENCES
  task automatic sequence_load(int host);
    host_result_t result;
    host_results_t results;
    host_ops_t operations;
    int first_row;
    real armed_ns;
    int fault;
    int full [$];

    wait_time(first_care_ns());
    read_counters(host, "start");

    // Offsets measured at power-up
    if (host_measured_file != "") begin
      read_load_file(host_measured_file);
      for (int index = 0; index < load_address.size(); index++)
        if (load_address[index] >= 'h48 && load_address[index] <= 'h50)
          operations.push_back(read_op(load_address[index]));
      exchange(host, operations, results);
      foreach (results[index])
        expect_value("offsets", $sformatf("offset %05h", operations[index].address), results[index],
                     load_data[load_data.size() - results.size() + index], 32'h8000_01FF);
    end
    read_one(host, 'h40, result);
    expect_value("grid", "grid register", result, 32'h0001_0001, 32'hFFFF_0003);

    // Spy read before any arm
    read_one(host, 'h10000, result);
    expect_status("spy", "spy read before any arm", result, 5);
    if (result.data != 0)
      check_failed("spy", "spy read refused with data");

    spy_capture(host, 8'd1, first_row, armed_ns);
    fault = faulty_slot(first_row);
    full.push_back(0);
    if (fault < 0)
      check_failed("spy", "no captured event has a faulty link");
    else
      full.push_back(fault);
    spy_compare(host, first_row, full);

    // Table write while running
    write_one(host, 'h1000, 32'h0, result);
    expect_status("refused", "cosine write while running", result, 2);
    read_counters(host, "end");
    expect_frame_counts("load");
  endtask

  task automatic sequence_r9(int host);
    host_result_t result;
    host_results_t results;
    octets_t late_copy, request;
    logic [15:0] sequence_number;
    int first_row, second_row, link, other;
    int no_events [$];
    real armed_ns, sent_ns;
    bit answered;

    link = host_masked_link;
    other = link == 0 ? 1 : 0;
    wait_time(first_care_ns());
    read_counters(host, "start");

    // SPY ARM
    read_one(host, 'h61, result);
    expect_value("tag", "spy_arm after power-on", result, 32'h0, 32'hFF);
    sent_ns = $realtime;
    send_request(host, '{write_op('h61, 32'd1)}, request, sequence_number);
    collect_reply(host, request, '{write_op('h61, 0)}, sent_ns, results, answered);
    armed_ns = $realtime;
    if (!answered)
      check_failed("reply", "no reply to the spy arm with tag 1");
    else
      expect_status("spy", "spy arm with tag 1", results[0], 0);
    spy_frozen(host, sent_ns, armed_ns, first_row);
    // The reply counts as lost, so the host repeats the arm unchanged well after it
    resend(host, request, '{write_op('h61, 0)}, results);
    expect_status("tag", "spy arm repeated", results[0], 0);
    read_spy_status(host, result);
    expect_value("spy", "spy status after a repeated arm", result,
                 {4'h0, 12'(row_word[row_of_spy(first_row) * ROW_WORDS]), 16'h2}, 32'h0FFF_0003);
    write_one(host, 'h61, 32'd0, result);
    expect_status("tag", "spy arm with an older tag", result, 7);
    #20000.0;
    read_spy_status(host, result);
    expect_value("spy", "spy status 20 us after the older tag", result,
                 {4'h0, 12'(row_word[row_of_spy(first_row) * ROW_WORDS]), 16'h2}, 32'h0FFF_0003);
    spy_compare(host, first_row, no_events);
    spy_capture(host, 8'd2, second_row, armed_ns);
    if (second_row >= 0 && first_row >= 0 && second_row <= first_row)
      check_failed("spy", "the second capture does not follow the first");

    // REALIGN
    read_one(host, 'h60, result);
    expect_value("tag", "realign after power-on", result, 32'h0, 32'h3FFF);
    realign(host, link, 8'd1, 0, 1'b1, "new tag");
    realign(host, link, 8'd1, 0, 1'b0, "repeated", 1'b1);
    // The last tag with a contributing link does nothing, so the outputs stay exact
    realign(host, other, 8'd1, 0, 1'b0, "last tag, another link");
    read_one(host, 'h60, result);
    expect_value("tag", "realign register keeps its link", result, {18'h0, 6'(link), 8'd1}, 32'h3FFF);
    realign(host, link, 8'd0, 7, 1'b0, "older tag");
    realign(host, link, 8'd120, 0, 1'b1, "119 ahead");
    realign(host, link, 8'd250, 7, 1'b0, "130 ahead");
    realign(host, link, 8'd247, 0, 1'b1, "127 ahead");
    realign(host, link, 8'd5, 0, 1'b1, "14 ahead across the wrap");

    // A late copy of an answered request acts no more once a later tag was taken
    send_request(host, '{write_op('h60, {18'h0, 6'(link), 8'd6})}, late_copy, sequence_number);
    sent_ns = $realtime;
    collect_reply(host, late_copy, '{write_op('h60, 0)}, sent_ns, results, answered);
    if (!answered)
      check_failed("reply", "no reply to the realign with tag 6");
    expect_realign(host, link, 1'b1, "tag 6");
    realign(host, link, 8'd7, 0, 1'b1, "tag 7");
    sent_ns = $realtime;
    send_payload(host, late_copy, card_mac(4'(host_slot)), card_ip(4'(host_slot)));
    collect_reply(host, late_copy, '{write_op('h60, 0)}, sent_ns, results, answered);
    if (!answered)
      check_failed("reply", "no reply to the late copy of tag 6");
    else
      expect_status("tag", "late copy of tag 6", results[0], 7);
    expect_realign(host, link, 1'b0, "late copy of tag 6");

    // TWO HOSTS
    begin
      host_ops_t long_request;
      octets_t first_request, second_request;
      logic [15:0] first_number, second_number;
      repeat (64) long_request.push_back(read_op('h11));
      send_request(host, long_request, first_request, first_number);
      sent_ns = $realtime;
      send_request(host + 1, '{read_op('h00)}, second_request, second_number);
      collect_reply(host, first_request, long_request, sent_ns, results, answered);
      if (!answered)
        check_failed("reply", "no reply to the first host's long request");
      expect_silence(host + 1, sent_ns, 5000.0, "a request that arrived while another was handled");
      exchange(host + 1, '{read_op('h00)}, results);
      expect_value("identity", "identity for the second host", results[0], 32'h5A1A_D0F1);
    end

    // SOFT RESET
    read_one(host, 'h03, result);
    expect_value("tag", "soft_reset after power-on", result, 32'h0, 32'hFF);
    // Spy reads across the soft reset
    read_one(host, 'h10000 + 218, result);
    expect_status("spy", "spy read while frozen", result, 0);
    soft_reset(host, 8'd1, 0, 1'b1, "new tag");
    exchange(host, '{read_op('h10000 + 218), read_op('h62)}, results, 1'b1);
    expect_status("spy", "spy read after the soft reset", results[0], 5);
    if (results[0].data != 0)
      check_failed("spy", "refused spy read with data");
    wait_outputs_back(host, "soft reset tag 1");
    soft_reset(host, 8'd1, 0, 1'b0, "repeated", 1'b0, 1'b1);
    #(20 * FRAME_BITS * BIT_NS);
    soft_reset(host, 8'd0, 7, 1'b0, "older");
    #(20 * FRAME_BITS * BIT_NS);

    // Tags kept through the reset
    exchange(host, '{read_op('h60), read_op('h61), read_op('h03), read_op('h62), read_op('h02)}, results);
    expect_value("tag", "realign tag after the reset", results[0], {18'h0, 6'(link), 8'd7}, 32'h3FFF);
    expect_value("tag", "spy_arm tag after the reset", results[1], 32'd2, 32'hFF);
    expect_value("tag", "soft_reset tag after the reset", results[2], 32'd1, 32'hFF);
    expect_value("spy", "spy status after the reset", results[3], 32'h0, 32'h3);
    expect_value("clock", "clock register after soft resets", results[4], 32'h0000_0007, 32'hFFFF_0007);
    write_one(host, 'h61, 32'd2, result);
    expect_status("tag", "spy arm with the kept tag", result, 0);
    #5000.0;
    read_spy_status(host, result);
    expect_value("spy", "spy status after an arm with the kept tag", result, 32'h0, 32'h3);
    spy_capture(host, 8'd3, second_row, armed_ns);

    // Read after a new soft-reset tag
    soft_reset(host, 8'd2, 0, 1'b1, "followed by a read", 1'b1);
    wait_outputs_back(host, "soft reset tag 2");
    read_counters(host, "end");
    expect_frame_counts("r9");
    if (counter_step('h07, 0) < 1)
      check_failed("counter", "requests dropped did not grow");
  endtask

  function automatic int row_of_spy(int spy_row);
    if (spy_row < 0)
      return 0;
    for (int row = 0; row < rows; row++)
      if (row_event[row] == spy_event[spy_row])
        return row;
    return 0;
  endfunction

  task automatic sequence_resets(int host);
    host_result_t result;
    host_results_t results;
    host_ops_t long_request;
    octets_t request;
    logic [15:0] sequence_number;
    real sent_ns, from_ns, armed_ns;
    int first_row;
    bit answered;

    wait_time(first_care_ns());
    read_counters(host, "start");

    // BUNCH CLOCK LOSS DURING AN ACCESS
    if (losses > 0) begin
      if ($realtime > loss_start_ns[0] - 3000.0)
        check_failed("sequence", $sformatf("the host reached the clock loss at %0.3f ns too late", loss_start_ns[0]));
      wait_time(loss_start_ns[0] - 3000.0);
      probe_through(host, 32'd10, "clock loss", 1 << 4, 400.0);
      read_one(host, 'h02, result);
      expect_value("clock", "clock register after the loss", result, 32'h0001_0007, 32'hFFFF_0007);
      wait_outputs_back(host, "clock loss");
    end else
      check_failed("running", "the run has no clock loss");

    // SPY READS ACROSS A CLOCK LOSS
    if (losses > 1) begin
      spy_capture(host, 8'd1, first_row, armed_ns);
      spy_reads_across_loss(host, first_row, 1);
      wait_outputs_back(host, "second clock loss");
      exchange(host, '{read_op('h62), read_op('h10000 + 218)}, results);
      expect_value("spy", "spy status after the clock loss", results[0], 32'h0, 32'h3);
      expect_status("spy", "spy read after the clock loss", results[1], 5);
      if (results[1].data != 0)
        check_failed("spy", "spy read after the clock loss refused with data");
    end else
      check_failed("running", "the run has no second clock loss");

    // SOFT RESET
    // Single reads right after the reply come nearest to the end of the reset, which the
    // interface does not bound, so status 3 is allowed but not required
    soft_reset(host, 8'd1, 0, 1'b1, "new tag");
    probe_through(host, 32'd10, "soft reset", 0, 400.0, 1);
    probe_through(host, 32'd10, "after the soft reset", 0, 400.0);
    wait_outputs_back(host, "soft reset");
    soft_reset(host, 8'd1, 0, 1'b0, "repeated", 1'b0, 1'b1);
    #(20 * FRAME_BITS * BIT_NS);
    first_cycle_access(host);

    // ETHERNET RESET
    // The oscillator stops for 1 us, so the Ethernet PLL loses its lock. A request being
    // carried out then gets no reply, and the trigger path runs on.
    repeat (64) long_request.push_back(read_op(PROBE_ADDRESS));
    send_request(host, long_request, request, sequence_number);
    sent_ns = $realtime;
    phy.wait_wire_empty();
    #1500.0;
    phy.monitoring = 1'b0;
    phy.tx_error_allowed = 1'b1;
    osc_stop_ns = $realtime;
    osc_stop_length_ns = 1000.0;
    #10000.0;
    phy.monitoring = 1'b1;
    phy.tx_error_allowed = 1'b0;
    expect_silence(host, sent_ns, 40000.0, "a request cut by the Ethernet reset");
    probe_through(host, 32'd10, "Ethernet reset", 0, 200.0);
    read_counters(host, "after the Ethernet reset");
    counter_mark = counter_last;

    // RECEIVE CLOCK LOSS
    // RXC stops for 6 us in the middle of a request, which is cut and counted once
    send_request(host, long_request, request, sequence_number);
    sent_ns = $realtime;
    #2000.0;
    rxc_stopped = 1'b1;
    #6000.0;
    rxc_stopped = 1'b0;
    from_ns = $realtime;
    expect_silence(host, sent_ns, 20000.0, "a request cut by the receive clock loss");
    probe_through(host, 32'd10, "receive clock loss", 0, 200.0);
    read_counters(host, "after the receive clock loss");
    if (counter_step_since_mark('h06, 0) != 1)
      check_failed("counter", $sformatf("receive errors grew by %0d over the receive clock loss, 1 expected",
                                        counter_step_since_mark('h06, 0)));
    read_counters(host, "end");
  endtask

  task automatic sequence_offsets(int host);
    host_result_t result;
    host_results_t results;
    host_ops_t operations;
    real dead_end_ns;
    wait_time(first_care_ns());
    read_one(host, 'h40, result);
    expect_value("grid", "grid register at the first compared event", result, 32'h0001_0001, 32'hFFFF_0003);
    for (int index = 0; index < 9; index++)
      operations.push_back(read_op('h48 + index));
    exchange(host, operations, results);
    read_load_file(host_offsets_file);
    foreach (results[index])
      expect_value("offsets", $sformatf("offset of link %0d", 18 + index), results[index],
                   load_data[load_data.size() - 9 + index], 32'h8000_01FF);
    // The dead link locks later and must not move the reference
    wait_time(expected_start_ns(rows - 1) - 30 * FRAME_BITS * BIT_NS);
    read_one(host, 'h40, result);
    expect_value("grid", "grid register after the dead link locked", result, 32'h0001_0001, 32'hFFFF_0003);
    read_one(host, 'h100 + offsets_dead_link(), result);
    expect_value("grid", "state of the link that was dead", result, 32'h2, 32'h3);
  endtask

  // The bank 3 link with offset zero is the one the case holds dead
  function automatic int offsets_dead_link();
    for (int index = 0; index < load_address.size(); index++)
      if (load_address[index] >= 'h48 && load_address[index] <= 'h50 && load_data[index][8:0] == 0)
        return 18 + load_address[index] - 'h48;
    return 18;
  endfunction

  // STORED OFFSETS CLEARED BEFORE RESTARTS
  // Each clear is sent from the input header of its first event and must be answered before
  // the input header of its second, where the senders restart. Every re-acquisition measures
  // the offsets again, and the next clear finds them valid with the first values.
  function automatic real input_header_ns(int event_index);
    return event_output_ns(event_index) - LATENCY_BITS * BIT_NS;
  endfunction

  task automatic expect_measured(int host, int acquisitions, string what);
    host_ops_t operations;
    host_results_t results;
    operations.push_back(read_op('h40));
    for (int index = 0; index < load_address.size(); index++)
      operations.push_back(read_op(load_address[index]));
    exchange(host, operations, results);
    expect_value("grid", {what, ": grid register"}, results[0], {16'(acquisitions), 16'h1}, 32'hFFFF_0003);
    for (int index = 0; index < load_address.size(); index++)
      expect_value("offsets", $sformatf("%s, offset %05h", what, load_address[index]), results[1 + index],
                   load_data[index], 32'h8000_01FF);
  endtask

  // Each clock loss adds the acquisition that follows it
  function automatic int losses_before(real time_ns);
    int count;
    count = 0;
    for (int index = 0; index < losses; index++)
      if (loss_start_ns[index] < time_ns)
        count++;
    return count;
  endfunction

  task automatic sequence_cleared_offsets(int host);
    host_ops_t operations;
    host_results_t results;
    int from_events [$];
    int until_events [$];
    int start;
    int dash;
    if (host_measured_file == "" || offset_clears == "" || offsets_read_event < 0) begin
      check_failed("sequence", "the run gives no measured offsets, clears or final read");
      return;
    end
    // From-until pairs
    start = 0;
    dash = -1;
    for (int index = 0; index <= offset_clears.len(); index++)
      if (index < offset_clears.len() && offset_clears[index] == "-")
        dash = index;
      else if (index == offset_clears.len() || offset_clears[index] == ":") begin
        if (dash <= start || dash >= index - 1) begin
          check_failed("sequence", $sformatf("cannot read the clears %s", offset_clears));
          return;
        end
        from_events.push_back(offset_clears.substr(start, dash - 1).atoi());
        until_events.push_back(offset_clears.substr(dash + 1, index - 1).atoi());
        start = index + 1;
      end
    read_load_file(host_measured_file);

    foreach (from_events[clear]) begin
      wait_time(input_header_ns(from_events[clear]));
      expect_measured(host, 1 + clear + losses_before($realtime), $sformatf("before restart %0d", clear));

      // Clear with the run bit down, then read back
      operations = {};
      operations.push_back(write_op('h10, 32'h0));
      for (int index = 0; index < load_address.size(); index++)
        operations.push_back(write_op(load_address[index], 32'h0));
      operations.push_back(write_op('h10, 32'h1));
      for (int index = 0; index < load_address.size(); index++)
        operations.push_back(read_op(load_address[index]));
      exchange(host, operations, results);
      for (int index = 0; index < load_address.size() + 2; index++)
        expect_status("offsets", $sformatf("clear %0d, write %0d", clear, index), results[index], 0);
      for (int index = 0; index < load_address.size(); index++)
        expect_value("offsets", $sformatf("clear %0d, offset %05h", clear, load_address[index]),
                     results[load_address.size() + 2 + index], 32'h0, 32'h8000_01FF);
      if ($realtime > input_header_ns(until_events[clear]))
        check_failed("sequence", $sformatf("clear %0d answered at %0.3f ns, after the restart of event %0d at %0.3f ns",
                                           clear, $realtime, until_events[clear],
                                           input_header_ns(until_events[clear])));
      $display("top_tb: host: stored offsets cleared by %0.3f ns, senders restart with event %0d at %0.3f ns",
               $realtime, until_events[clear], input_header_ns(until_events[clear]));
    end

    wait_time(input_header_ns(offsets_read_event));
    expect_measured(host, 1 + from_events.size() + losses_before($realtime), "after the last restart");
  endtask

  // ONE-SHOT REGISTERS FROM TWO HOSTS
  // Each write is judged alone, in arrival order. Host A's tag and then host B's next one both
  // act, and a repeat of A's request then gets status 7. With B's tag first, A's gets status 7.
  task automatic one_shot(int host, int address, logic [31:0] data, string what, output octets_t request,
                          output host_result_t result);
    host_results_t results;
    logic [15:0] sequence_number;
    bit answered;
    real sent_ns;
    sent_ns = $realtime;
    send_request(host, '{write_op(address, data)}, request, sequence_number);
    collect_reply(host, request, '{write_op(address, 0)}, sent_ns, results, answered);
    result = '{status: 8'hFF, data: 32'h0};
    if (!answered)
      check_failed("reply", $sformatf("%s: no reply", what));
    else
      result = results[0];
  endtask

  task automatic one_shot_again(int host, int address, octets_t request, output host_result_t result);
    host_results_t results;
    resend(host, request, '{write_op(address, 0)}, results);
    result = results[0];
  endtask

  function automatic void expect_count(string check, string what, int count, int expected);
    if (plant(check))
      expected++;
    if (count != expected)
      check_failed(check, $sformatf("%s: %0d, expected %0d", what, count, expected));
  endfunction

  // Five writes to each register: A's tag one ahead, B's two ahead, A's request again, B's
  // four ahead and A's three ahead, the last one for a realign of a link that contributes,
  // whose action would show at the outputs
  typedef struct {
    bit second;                                    // host B, else host A
    int ahead;                                     // tag above the register's tag before the writes
    bit repeated;
    bit other_link;
    int status;
    bit acts;
  } meet_step_t;

  function automatic meet_step_t meet_step(int index);
    case (index)
      0: return '{second: 1'b0, ahead: 1, repeated: 1'b0, other_link: 1'b0, status: 0, acts: 1'b1};
      1: return '{second: 1'b1, ahead: 2, repeated: 1'b0, other_link: 1'b0, status: 0, acts: 1'b1};
      2: return '{second: 1'b0, ahead: 1, repeated: 1'b1, other_link: 1'b0, status: 7, acts: 1'b0};
      3: return '{second: 1'b1, ahead: 4, repeated: 1'b0, other_link: 1'b0, status: 0, acts: 1'b1};
      default: return '{second: 1'b0, ahead: 3, repeated: 1'b0, other_link: 1'b1, status: 7, acts: 1'b0};
    endcase
  endfunction

  // An action is seen as a realignment of the link, a new capture of the spy buffer or a new
  // acquisition of the grid, and each register's count of them must match
  task automatic meet_register(int first, int second, int address, string check);
    host_results_t results;
    host_result_t result;
    octets_t request, first_request;
    meet_step_t step;
    logic [7:0] last;
    logic [31:0] data;
    int link, host, realignments, acquisitions, spy_row, previous_row;
    real sent_ns;
    string what;
    link = address == 'h60 ? host_masked_link : 0;
    exchange(first, '{read_op(address), read_op('h201 + 4 * link), read_op('h40)}, results);
    last = results[0].data[7:0];
    realignments = results[1].data[15:0];
    acquisitions = results[2].data[31:16];
    previous_row = -1;
    for (int index = 0; index < 5; index++) begin
      step = meet_step(index);
      host = step.second ? second : first;
      data = address == 'h60 ? {18'h0, 6'(step.other_link ? (link == 0 ? 1 : 0) : link), last + 8'(step.ahead)} :
                               {24'h0, last + 8'(step.ahead)};
      what = $sformatf("%s %0d ahead from host %s", check, step.ahead, step.second ? "B" : "A");
      if (step.repeated)
        what = {what, ", repeated"};
      sent_ns = $realtime;
      if (step.repeated)
        one_shot_again(host, address, first_request, result);
      else
        one_shot(host, address, data, what, request, result);
      if (index == 0)
        first_request = request;
      expect_status(check, what, result, step.status);
      if (address == 'h60)
        expect_realign(host, data[13:8], step.acts, what);
      else if (address == 'h61 && step.acts) begin
        spy_frozen(host, sent_ns, $realtime, spy_row);
        if (spy_row <= previous_row)
          check_failed(check, $sformatf("%s: no new capture", what));
        previous_row = spy_row;
      end else if (address == 'h61) begin
        // An arm that acted would show the buffer armed at once
        read_spy_status(host, result);
        expect_value(check, {what, ": spy status"}, result,
                     {4'h0, 12'(row_word[row_of_spy(previous_row) * ROW_WORDS]), 16'h2}, 32'h0FFF_0003);
      end else if (step.acts) begin
        soft_reset_answered(what);
        wait_outputs_back(host, what);
      end else
        #(20 * FRAME_BITS * BIT_NS);
    end

    exchange(second, '{read_op(address), read_op('h201 + 4 * link), read_op('h40)}, results);
    data = address == 'h60 ? {18'h0, 6'(link), last + 8'd4} : {24'h0, last + 8'd4};
    expect_value(check, "register after both hosts", results[0], data, address == 'h60 ? 32'h3FFF : 32'hFF);
    if (address == 'h60)
      expect_count(check, $sformatf("realignments of link %0d", link), int'(16'(results[1].data[15:0] - realignments)),
                   3);
    if (address == 'h03)
      expect_count(check, "acquisitions", int'(results[2].data[31:16]) - acquisitions, 3);
  endtask

  // ACCESS IN THE FIRST CYCLE AFTER A RESET
  // This monitor takes no part in the checks at the pins. It records when each bunch-domain
  // reset began and ended, whether the register bus presented an access to the processing
  // slave in the first cycle after the end, and when each access request rose, which the
  // next attempt uses to place its probe.
  int release_cycles = 0;
  real reset_start_ns [$];
  real release_ns [$];
  bit release_request [$];
  real request_rise_ns [$];

  always @(posedge dut.bunch_reset)
    reset_start_ns.push_back($realtime);

  always @(posedge dut.processing_request)
    request_rise_ns.push_back($realtime);

  always @(posedge dut.processing_clk)
    if (dut.processing_reset !== 1'b0)
      release_cycles = 0;
    else if (release_cycles == 0) begin
      release_cycles = 1;
      release_ns.push_back($realtime);
      release_request.push_back(dut.processing_request === 1'b1);
    end

  // The probe's reads are answered with status 3 about every 176 ns while the bunch domains
  // are in reset. An access meets the first cycle only when the bus master issues it after
  // it has seen the release and before the slave's first edge, a window of a few ns, so each
  // attempt moves the probe by the distance by which the previous one missed.
  task automatic first_cycle_access(int host);
    host_ops_t operations;
    host_results_t results;
    host_result_t result;
    logic [31:0] value;
    logic [7:0] tag;
    int starts, releases, first_done;
    bit reached, refused;
    real delay_ns, rise_ns, deadline;
    read_one(host, PROBE_ADDRESS, result);
    value = result.data;
    repeat (24) operations.push_back(read_op(PROBE_ADDRESS));
    delay_ns = 900.0;
    reached = 1'b0;
    for (int attempt = 0; attempt < 6 && !reached; attempt++) begin
      read_one(host, 'h03, result);
      tag = result.data[7:0] + 8'd1;
      starts = reset_start_ns.size();
      releases = release_ns.size();
      soft_reset(host, tag, 0, 1'b1, $sformatf("first-cycle attempt %0d", attempt));
      deadline = $realtime + 5000.0;
      while (reset_start_ns.size() == starts && $realtime < deadline)
        #10.0;
      if (reset_start_ns.size() == starts) begin
        check_failed("first_cycle", $sformatf("attempt %0d: the soft reset did not start", attempt));
        break;
      end
      wait_time(reset_start_ns[starts] + delay_ns);
      exchange(host, operations, results, 1'b1);

      // Status 3 until the reset ends, then every read done with the register's value
      first_done = -1;
      refused = 1'b0;
      foreach (results[index]) begin
        if (results[index].status == 3 && first_done < 0) begin
          refused = 1'b1;
          continue;
        end
        if (first_done < 0 && refused)
          first_done = index;
        if (results[index].status != 0 || results[index].data[9:0] != value[9:0])
          check_failed("first_cycle", $sformatf("attempt %0d: read %0d gave status %0d data %08h, expected %08h",
                                                attempt, index, results[index].status, results[index].data, value));
      end
      if (release_ns.size() <= releases) begin
        check_failed("first_cycle", $sformatf("attempt %0d: the reset did not end", attempt));
        break;
      end
      rise_ns = -1.0;
      foreach (request_rise_ns[index])
        if (rise_ns < 0.0 && request_rise_ns[index] > release_ns[releases] - 40.0)
          rise_ns = request_rise_ns[index];
      reached = release_request[releases] && first_done >= 0;
      $display("top_tb: host: first-cycle attempt %0d: reset %0.3f to %0.3f ns, probe +%0.0f ns, %s, read %0d done first",
               attempt, reset_start_ns[starts], release_ns[releases], delay_ns,
               reached ? "an access in the first cycle" : "no access in the first cycle", first_done);
      $display("top_tb: host: first-cycle attempt %0d: the request rose %0.1f ns after the slave's first edge", attempt,
               rise_ns - release_ns[releases]);
      if (reached)
        expect_value("first_cycle", "read that met the first cycle after the reset", results[first_done], value,
                     32'h3FF);
      else if (refused && first_done < 0)
        delay_ns += 2000.0;
      else if (rise_ns >= 0.0)
        delay_ns -= rise_ns - (release_ns[releases] - 10.0);
      wait_outputs_back(host, $sformatf("first-cycle attempt %0d", attempt));
    end
    if (!reached)
      check_failed("first_cycle", "no read met the first cycle after a soft reset in six attempts");
  endtask

  // ETHERNET RESET AFTER A NEW SOFT-RESET TAG
  // One missing oscillator pulse costs the Ethernet PLL its lock, which resets the Ethernet
  // domain while the oscillator domain runs on. At the pins the reset shows as TXC stopping.
  real txc_edge_ns = -1.0;
  real tx_frame_start_ns [$];

  always @(posedge rgmii_txc)
    txc_edge_ns = $realtime;

  always @(posedge rgmii_tx_ctl)
    tx_frame_start_ns.push_back($realtime);

  task automatic ethernet_reset_after_tag(int host, bit in_reply, string what);
    host_ops_t operations;
    host_results_t results;
    host_result_t result;
    octets_t request;
    logic [15:0] sequence_number;
    logic [7:0] tag;
    int acquisitions, frames_before;
    real sent_ns, cut_ns, back_ns, deadline;
    exchange(host, '{read_op('h03), read_op('h40)}, results);
    tag = results[0].data[7:0] + 8'd1;
    acquisitions = results[1].data[31:16];

    // The reply follows the write at once, or after 40 reads of the clock register
    operations.push_back(write_op('h03, {24'h0, tag}));
    if (!in_reply)
      repeat (40) operations.push_back(read_op('h02));
    phy.monitoring = 1'b0;
    phy.tx_error_allowed = 1'b1;
    frames_before = tx_frame_start_ns.size();
    send_request(host, operations, request, sequence_number);
    sent_ns = $realtime;
    phy.wait_wire_empty();
    if (in_reply) begin
      deadline = $realtime + 10000.0;
      while (tx_frame_start_ns.size() == frames_before && $realtime < deadline)
        #4.0;
      #100.0;
    end else
      #3000.0;
    osc_stop_ns = $realtime;
    osc_stop_length_ns = 40.0;

    deadline = $realtime + 1000.0;
    while ($realtime - txc_edge_ns < 20.0 && $realtime < deadline)
      #4.0;
    cut_ns = txc_edge_ns;
    count_pause_start.push_back(cut_ns);
    count_pause_end.push_back(-1.0);
    if (in_reply && !(tx_frame_start_ns.size() == frames_before + 1 && rgmii_tx_ctl === 1'b1))
      check_failed("sequence", $sformatf("%s: the Ethernet reset did not cut the reply", what));
    if (!in_reply && tx_frame_start_ns.size() != frames_before)
      check_failed("sequence", $sformatf("%s: a frame left before the Ethernet reset", what));
    deadline = $realtime + 20000.0;
    while (txc_edge_ns <= cut_ns && $realtime < deadline)
      #4.0;
    back_ns = txc_edge_ns;
    if (back_ns <= cut_ns)
      check_failed("ethernet_soft_reset", $sformatf("%s: TXC stopped at %0.3f ns and did not return", what, cut_ns));
    $display("top_tb: host: %s: TXC stopped at %0.3f ns and returned at %0.3f ns", what, cut_ns, back_ns);
    #200.0;
    phy.monitoring = 1'b1;
    phy.tx_error_allowed = 1'b0;
    // The outputs must stop within four events of the Ethernet domain's return
    soft_reset_ns.push_back(back_ns);
    soft_window_end_ns.push_back(-1.0);

    // The bunch domains are held in reset before the next access to an oscillator register
    exchange(host, '{read_op('h02)}, results, 1'b1, 4, 5000.0);
    expect_value("ethernet_soft_reset", $sformatf("%s: clock register at the next access", what), results[0], 32'h3,
                 32'h7);
    wait_outputs_back(host, what);
    exchange(host, '{read_op('h40), read_op('h03)}, results);
    expect_value("ethernet_soft_reset", $sformatf("%s: grid register after the reset", what), results[0],
                 {16'(acquisitions + 1), 16'h1}, 32'hFFFF_0003);
    expect_value("ethernet_soft_reset", $sformatf("%s: soft-reset tag", what), results[1], {24'h0, tag}, 32'hFF);
    foreach (arrivals[index])
      if (!arrivals[index].arp && arrivals[index].host == host && arrivals[index].sequence_number == sequence_number)
        check_failed("ethernet_soft_reset", $sformatf("%s: the cut request was answered at %0.3f ns", what,
                                                      arrivals[index].at));

    // The host repeats the request, and its tag does nothing
    resend(host, request, operations, results);
    expect_status("ethernet_soft_reset", $sformatf("%s: repeated soft-reset tag", what), results[0], 0);
    for (int index = 1; index < results.size(); index++)
      if (results[index].status != 0)
        check_failed("ethernet_soft_reset", $sformatf("%s: read %0d of the repeat gave status %0d", what, index,
                                                      results[index].status));
    #(20 * FRAME_BITS * BIT_NS);
    read_one(host, 'h40, result);
    expect_value("ethernet_soft_reset", $sformatf("%s: grid register after the repeat", what), result,
                 {16'(acquisitions + 1), 16'h1}, 32'hFFFF_0003);
  endtask

  task automatic sequence_meet(int host);
    wait_time(first_care_ns());
    read_counters(host, "start");
    for (int index = 0; index < 3; index++) begin
      string check;
      check = "meet_realign";
      if (index == 1)
        check = "meet_spy";
      if (index == 2) begin
        check = "meet_soft_reset";
        read_counters(host, "before the soft resets");
        expect_frame_counts("meet");
      end
      meet_register(host, host + 1, index == 0 ? 'h60 : index == 1 ? 'h61 : 'h03, check);
    end
    for (int index = 0; index < 2; index++) begin
      string what;
      what = "Ethernet reset in the reply";
      if (index == 1)
        what = "Ethernet reset in the reads after the tag";
      ethernet_reset_after_tag(host, index == 0, what);
    end
    read_counters(host, "end");
  endtask

  // STORED OFFSETS ACROSS BUNCH-DOMAIN RESETS (S2)
  // The check run clears the offsets before each reset, as a card would find them after a
  // power-up without a load
  task automatic clear_offsets(int host);
    host_ops_t operations;
    host_results_t results;
    operations.push_back(write_op('h10, 32'h0));
    for (int index = 0; index < 9; index++)
      operations.push_back(write_op('h48 + index, 32'h0));
    operations.push_back(write_op('h10, 32'h1));
    exchange(host, operations, results);
    $display("top_tb: host: stored offsets cleared on purpose at %0.3f ns", $realtime);
  endtask

  task automatic expect_kept_offsets(int host, string what);
    host_ops_t operations;
    host_results_t results;
    for (int index = 0; index < load_address.size(); index++)
      operations.push_back(read_op(load_address[index]));
    exchange(host, operations, results);
    foreach (results[index])
      expect_value("offsets", $sformatf("%s, offset %05h", what, load_address[index]), results[index],
                   load_data[index], 32'h8000_01FF);
  endtask

  task automatic expect_grid(int host, int acquisitions, string what);
    host_result_t result;
    read_one(host, 'h40, result);
    expect_value("grid", what, result, {16'(acquisitions), 16'h1}, 32'hFFFF_0003);
  endtask

  // The dead link locks again, on its own Search timing, and must not move the reference
  task automatic expect_dead_link_back(int host, int death, int acquisitions, string what);
    host_result_t result;
    wait_time(event_output_ns(death + dead_events + 40));
    read_one(host, 'h100 + dead_link, result);
    expect_value("grid", $sformatf("%s: state of link %0d", what, dead_link), result, 32'h2, 32'h3);
    expect_grid(host, acquisitions, $sformatf("%s: grid register", what));
  endtask

  task automatic sequence_offsets_reset(int host);
    real start_ns;
    int death;
    string what;
    if (dead_link < 0 || dead_events <= 0 || soft_reset_event < 0 || losses == 0 || host_measured_file == "") begin
      check_failed("sequence", "the run gives no dead link, soft reset, clock loss or measured offsets");
      return;
    end
    wait_time(first_care_ns());
    read_load_file(host_measured_file);
    expect_grid(host, 1, "grid register after power-up");
    expect_kept_offsets(host, "measured at power-up");

    // A clock loss, then a soft reset
    for (int index = 0; index < 2; index++) begin
      if (host_skip_offsets != 0)
        clear_offsets(host);
      if (index == 0) begin
        what = "clock loss with the earliest bank 3 link dead";
        death = loss_at - 1;
        start_ns = loss_start_ns[0] - 1000.0;
      end else begin
        what = "soft reset with the earliest bank 3 link dead";
        death = soft_reset_event;
        start_ns = event_output_ns(soft_reset_event) - LATENCY_BITS * BIT_NS;
      end
      if ($realtime > start_ns)
        check_failed("sequence", $sformatf("the host reached the %s too late", what));
      if (index == 0)
        wait_time(loss_end_ns[0] + 1000.0);
      else begin
        wait_time(start_ns);
        soft_reset(host, 8'd1, 0, 1'b1, what);
      end
      wait_outputs_back(host, what);
      expect_grid(host, 2 + index, {what, ": grid register"});
      expect_kept_offsets(host, {what, ": kept"});
      expect_dead_link_back(host, death, 2 + index, what);
    end
  endtask

  task automatic run_host_sequence();
    int host;
    host = 1;
    if (host_spy_file != "")
      read_spy_file();
    case (host_test)
      "load": sequence_load(host);
      "r9": sequence_r9(host);
      "resets": sequence_resets(host);
      "offsets": sequence_offsets(host);
      "meet": sequence_meet(host);
      "offsets_reset": sequence_offsets_reset(host);
      "cleared_offsets": sequence_cleared_offsets(host);
      "tables": wait_time(first_care_ns() + 12 * FRAME_BITS * BIT_NS);
      default: check_failed("sequence", $sformatf("unknown host test %s", host_test));
    endcase
    host_done = 1'b1;
    host_done_ns = $realtime;
    $display("top_tb: host: %s sequence done at %0.3f ns, %0d requests, %0d repeats", host_test, $realtime,
             requests_sent, retries);
  endtask

  // Unclaimed replies at the end: a repeat may leave one, anything else is an error
  function automatic void judge_arrivals();
    int seen [int];
    foreach (arrivals[index]) begin
      int key;
      if (arrivals[index].claimed)
        continue;
      key = arrivals[index].host * 65536 + arrivals[index].sequence_number;
      seen[key]++;
      if (arrivals[index].arp || !extra_replies.exists(key) || seen[key] > extra_replies[key])
        check_failed("silence", $sformatf("%s to host %0d, sequence %0d, at %0.3f ns, that no request allows",
                                          arrivals[index].arp ? "ARP reply" : "reply", arrivals[index].host,
                                          arrivals[index].sequence_number, arrivals[index].at));
    end
  endfunction
