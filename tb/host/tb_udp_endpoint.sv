// Network layer alone: two cards on their own RGMII hosts, each with an echo engine behind it.
`timescale 1ns/1ps

module tb_udp_endpoint;
  import host_frames_pkg::*;
  import frame_scoreboard_pkg::*;

  // OPTIONS
  int    seed = 1;
  int    slot_a = 3;
  int    slot_b = 12;
  int    slot_c = 6;                            // card B's straps from its first reset on
  real   skew_ns = 2.0;
  real   ppm [2];
  real   phase [2];
  string corrupt = "";                          // names one expectation that is made wrong on purpose
  real   limit_us = 4000.0;
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_next() >> 8) / real'(1 << 24);
  endfunction

  // CLOCK AND RESETS
  logic       clock = 1'b0;
  logic [1:0] reset = 2'b11;
  logic [1:0] receive_reset = 2'b00;             // receive side alone, as on a loss of RXC
  logic [3:0] slot_pins [2];

  initial forever #4.0 clock = ~clock;

  // CARDS
  localparam int COUNTERS = 8;
  localparam string COUNTER_NAMES [COUNTERS] = '{"frames_received", "fcs_errors", "runt_frames", "oversize_frames",
                                                 "receive_errors", "ignored_frames", "requests_dropped",
                                                 "frames_transmitted"};

  for (genvar c = 0; c < 2; c++) begin : card
    logic        rxc, rx_ctl, txc, tx_ctl;
    logic [3:0]  rxd, txd;
    logic [1:0]  rx_sync = 2'b11;
    logic        rx_reset;
    logic        request_valid, request_first, request_last, request_ready;
    logic [7:0]  request_data;
    logic [15:0] request_length;
    logic        reply_start, reply_read, reply_done;
    logic [15:0] reply_length;
    logic [7:0]  reply_data;
    logic [15:0] counters [COUNTERS];

    always @(posedge rxc or posedge reset[c] or posedge receive_reset[c])
      if (reset[c] || receive_reset[c]) rx_sync <= 2'b11;
      else rx_sync <= {rx_sync[0], 1'b0};
    assign rx_reset = rx_sync[1];

    udp_endpoint dut (
      .clock(clock), .reset(reset[c]), .rx_clock(rxc), .rx_reset(rx_reset), .slot(slot_pins[c]),
      .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl), .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl),
      .request_valid(request_valid), .request_first(request_first), .request_last(request_last),
      .request_data(request_data), .request_length(request_length), .request_ready(request_ready),
      .reply_start(reply_start), .reply_length(reply_length), .reply_data(reply_data),
      .reply_read(reply_read), .reply_done(reply_done),
      .frames_received(counters[0]), .fcs_errors(counters[1]), .runt_frames(counters[2]),
      .oversize_frames(counters[3]), .receive_errors(counters[4]), .ignored_frames(counters[5]),
      .requests_dropped(counters[6]), .frames_transmitted(counters[7])
    );

    rgmii_host #(.NAME(c == 0 ? "card A" : "card B")) host (
      .rgmii_rxc(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
      .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl)
    );

    echo_engine #(.NAME(c == 0 ? "engine A" : "engine B")) engine (
      .clock(clock), .reset(reset[c]),
      .request_valid(request_valid), .request_first(request_first), .request_last(request_last),
      .request_data(request_data), .request_length(request_length), .request_ready(request_ready),
      .reply_start(reply_start), .reply_length(reply_length), .reply_data(reply_data),
      .reply_read(reply_read), .reply_done(reply_done)
    );

    initial forever begin
      @(host.frame_done);
      while (host.received.size() > 0) observe_transmit(c, host.received.pop_front());
    end

    initial forever begin
      @(engine.delivery_done);
      while (engine.delivered.size() > 0) observe_delivery(c, engine.delivered.pop_front());
    end

    // Counter steps go to the log, so that a count can be traced to its frame.
    logic [15:0] counters_before [COUNTERS];
    always @(posedge clock) begin
      for (int k = 0; k < COUNTERS; k++)
        if (host.monitoring && counters[k] != counters_before[k])
          $display("%0t ns: %s %s %0d", $realtime, c == 0 ? "card A" : "card B", COUNTER_NAMES[k], counters[k]);
      counters_before = counters;
    end
  end

  // FATES
  // What a card must make of each frame sent to it. The counters are
  // predicted from these tallies.
  typedef enum int {
    DELIVER, ARP_ANSWER, ARP_REPLACED, ARP_IGNORED, IGNORED, OTHER_TYPE, OTHER_MAC, BUSY,
    FCS_ERROR, RUNT, OVERSIZE, RX_ERROR, CUT
  } fate_t;
  localparam int FATES = 13;

  int total [2][FATES];
  int at_mark [2][FATES];                       // tallies when the ethernet reset was last asserted
  int seen_at_mark [2];
  int truncation_allowed [2];
  int truncated [2];
  logic [3:0] address_slot [2];                 // the straps the card must be using
  int sequence_number = 1;
  frame_scoreboard scoreboard [2];

  function automatic string card_name(input int c);
    return c == 0 ? "card A" : "card B";
  endfunction

  function automatic int send(input int c, input string label, input fate_t fate, input octets_t frame,
                              input int gap = 12, input int preamble = 7, input int error_at = -1);
    int id;
    if (c == 0) id = card[0].host.queue_frame(frame, gap, preamble, error_at);
    else id = card[1].host.queue_frame(frame, gap, preamble, error_at);
    total[c][fate]++;
    $display("%0t ns: %s <- %s, %0d bytes, %s", $realtime, card_name(c), label, frame.size(), fate.name());
    return id;
  endfunction

  function automatic octets_t udp_frame(input peer_t host, input mac_t destination, input ipv4_header_t ip,
                                        input udp_header_t udp, input octets_t payload);
    return ethernet_frame(destination, host.mac, TYPE_IPV4, ipv4_packet(ip, udp_datagram(udp, payload)));
  endfunction

  function automatic octets_t plain_request(input peer_t host, input int c, input int operations);
    return udp_request_frame(host, card_mac(address_slot[c]), card_ip(address_slot[c]),
                             request_payload(16'(sequence_number++), operations, random_next()));
  endfunction

  octets_t last_payload;

  // A request that the card must deliver and, unless told otherwise, answer
  function automatic int send_request(input int c, input string label, input peer_t host, input int operations,
                                      input mac_t destination, input int gap = 12, input int preamble = 7,
                                      input bit answered = 1'b1);
    logic [3:0] slot = address_slot[c];
    octets_t payload = request_payload(16'(sequence_number++), operations, random_next());
    int id = send(c, label, DELIVER, udp_request_frame(host, destination, card_ip(slot), payload), gap, preamble);
    last_payload = payload;
    scoreboard[c].expect_request(label, payload, id);
    if (answered) scoreboard[c].expect_frame({"reply to ", label}, udp_reply_frame(slot, host, echo_reply(payload)));
    return id;
  endfunction

  function automatic void expect_arp_reply(input int c, input string label, input peer_t host);
    scoreboard[c].expect_frame(label, arp_reply_frame(address_slot[c], host));
  endfunction

  // OBSERVERS
  function automatic realtime frame_end_time(input int c, input int id);
    if (c == 0) return card[0].host.frame_end.exists(id) ? card[0].host.frame_end[id] : -1.0;
    return card[1].host.frame_end.exists(id) ? card[1].host.frame_end[id] : -1.0;
  endfunction

  // A reset may cut a reply short. Such a frame, a prefix of an expected
  // one with a bad FCS, takes that frame's place.
  function automatic void observe_transmit(input int c, input frame_record record);
    if (truncation_allowed[c] > 0 && !fcs_good(record.bytes)) begin
      foreach (scoreboard[c].expected_frames[k]) begin
        automatic frame_record want = scoreboard[c].expected_frames[k];
        automatic bit prefix = record.bytes.size() < want.bytes.size();
        for (int b = 0; b + 1 < record.bytes.size() && prefix; b++)
          if (record.bytes[b] != want.bytes[b]) prefix = 1'b0;
        if (prefix) begin
          $display("%0t ns: %s sent %s cut after %0d bytes", $realtime, card_name(c), want.label, record.bytes.size());
          scoreboard[c].expected_frames.delete(k);
          truncation_allowed[c]--;
          truncated[c]++;
          return;
        end
      end
    end
    scoreboard[c].observe_frame(record.bytes, record.at);
  endfunction

  function automatic void observe_delivery(input int c, input frame_record record);
    frame_record want = scoreboard[c].observe_request(record.bytes, record.at);
    realtime wire_end;
    if (want == null) return;
    wire_end = frame_end_time(c, want.frame_id);
    if (corrupt == "early" && wire_end >= 0.0) wire_end += 1.0e6;
    if (wire_end < 0.0 || wire_end >= record.at)
      check_failed("early", $sformatf("%s: %s reached the engine at %0t ns, before its frame ended at %0t ns",
                                      card_name(c), want.label, record.at, wire_end));
  endfunction

  // WAITS
  task automatic wait_wire(input int c);
    if (c == 0) card[0].host.wait_wire_empty();
    else card[1].host.wait_wire_empty();
  endtask

  task automatic wait_sent(input int c, input int id);
    if (c == 0) card[0].host.wait_sent(id);
    else card[1].host.wait_sent(id);
  endtask

  function automatic bit engine_idle(input int c);
    return c == 0 ? card[0].engine.idle : card[1].engine.idle;
  endfunction

  function automatic int requests_taken(input int c);
    return c == 0 ? card[0].engine.requests_taken : card[1].engine.requests_taken;
  endfunction

  function automatic int frames_seen(input int c);
    return c == 0 ? card[0].host.frames_seen : card[1].host.frames_seen;
  endfunction

  // Waits for every expected frame and request, then for a quiet time in
  // which a frame that should not be sent would show.
  task automatic settle(input int c, input realtime quiet_ns = 3000.0, input realtime limit_ns = 200_000.0);
    realtime deadline = $realtime + limit_ns;
    wait_wire(c);
    while (scoreboard[c].pending() > 0 && $realtime < deadline) @(posedge clock);
    if (scoreboard[c].pending() > 0) begin
      check_failed("missing", $sformatf("%s: still waiting after %0.0f ns for%s", card_name(c), limit_ns,
                                        scoreboard[c].pending_labels()));
      scoreboard[c].expected_frames.delete();
      scoreboard[c].expected_requests.delete();
    end
    #(quiet_ns);
    while (!engine_idle(c) && $realtime < deadline) @(posedge clock);
    if (!engine_idle(c)) check_failed("missing", $sformatf("%s: the engine is still busy", card_name(c)));
  endtask

  task automatic wait_taken(input int c, input int count_before, input realtime limit_ns = 100_000.0);
    realtime deadline = $realtime + limit_ns;
    while (requests_taken(c) == count_before && $realtime < deadline) @(posedge clock);
    if (requests_taken(c) == count_before) check_failed("missing", $sformatf("%s: no request reached the engine", card_name(c)));
  endtask

  task automatic wait_transmitting(input int c, input realtime limit_ns = 100_000.0);
    realtime deadline = $realtime + limit_ns;
    while ((c == 0 ? !card[0].host.transmitting : !card[1].host.transmitting) && $realtime < deadline)
      @(posedge clock);
    if ($realtime >= deadline) check_failed("missing", $sformatf("%s: no frame started on the transmit pins", card_name(c)));
  endtask

  // The ethernet reset and, through the bench's synchronizer, the receive reset
  task automatic pulse_reset(input int c, input int cycles, input bit mark = 1'b1);
    if (mark) mark_reset(c);
    @(negedge clock);
    reset[c] = 1'b1;
    repeat (cycles) @(negedge clock);
    reset[c] = 1'b0;
    $display("%0t ns: %s ethernet reset of %0d cycles ends", $realtime, card_name(c), cycles);
  endtask

  function automatic void mark_reset(input int c);
    at_mark[c] = total[c];
    seen_at_mark[c] = frames_seen(c);
  endfunction

  // FIELD CHECKS
  // Each field of a reply taken from the pins is held against the rule,
  // written out again here rather than taken from the frame builders.
  function automatic void check_field(input string label, input string field, input logic [47:0] got,
                                      input logic [47:0] want);
    if (got !== want)
      check_failed("fields", $sformatf("%s: %s is %0h, expected %0h", label, field, got, want));
  endfunction

  function automatic void check_reply_fields(input int c, input string label, input peer_t host, input octets_t payload);
    frame_record record = scoreboard[c].sent(label);
    frame_fields_t fields;
    logic [47:0] own_mac = 48'h02_5A_1A_00_00_10 + 48'(address_slot[c]);
    logic [31:0] own_ip = 32'h0A_4A_01_10 + 32'(address_slot[c]);
    int length = 42 + payload.size();
    if (record == null) begin
      check_failed("fields", $sformatf("%s: %s was not sent", card_name(c), label));
      return;
    end
    fields = parse_frame(record.bytes);
    check_field(label, "frame length", 48'(fields.length), 48'((length < 60 ? 60 : length) + 4));
    check_field(label, "FCS good", 48'(fields.fcs_good), 48'd1);
    check_field(label, "destination", fields.destination, host.mac);
    check_field(label, "source", fields.source, own_mac);
    check_field(label, "ethertype", 48'(fields.ethertype), 48'h0800);
    check_field(label, "version", 48'(fields.ip_version), 48'd4);
    check_field(label, "IHL", 48'(fields.ip_ihl), 48'd5);
    check_field(label, "DSCP", 48'(fields.ip_tos), 48'd0);
    check_field(label, "total length", 48'(fields.ip_total_length), 48'(28 + payload.size()));
    check_field(label, "identification", 48'(fields.ip_identification), 48'd0);
    check_field(label, "flags", 48'(fields.ip_flags_offset), 48'h4000);
    check_field(label, "TTL", 48'(fields.ip_ttl), corrupt == "fields" ? 48'd63 : 48'd64);
    check_field(label, "protocol", 48'(fields.ip_protocol), 48'd17);
    check_field(label, "header checksum good", 48'(fields.ip_checksum_good), 48'd1);
    check_field(label, "source IP", 48'(fields.ip_source), 48'(own_ip));
    check_field(label, "destination IP", 48'(fields.ip_destination), 48'(host.ip));
    check_field(label, "source port", 48'(fields.udp_source_port), 48'd50000);
    check_field(label, "destination port", 48'(fields.udp_destination_port), 48'(host.port));
    check_field(label, "UDP length", 48'(fields.udp_length), 48'(8 + payload.size()));
    check_field(label, "UDP checksum", 48'(fields.udp_checksum), 48'd0);
    check_field(label, "pad bytes", 48'(fields.padding), 48'(length < 60 ? 60 - length : 0));
    if (slice(record.bytes, 42, payload.size()) != payload)
      check_failed("fields", $sformatf("%s: payload differs from the engine's reply", label));
  endfunction

  function automatic void check_arp_fields(input int c, input string label, input peer_t host);
    frame_record record = scoreboard[c].sent(label);
    frame_fields_t fields;
    logic [47:0] own_mac = 48'h02_5A_1A_00_00_10 + 48'(address_slot[c]);
    logic [31:0] own_ip = 32'h0A_4A_01_10 + 32'(address_slot[c]);
    if (record == null) begin
      check_failed("fields", $sformatf("%s: %s was not sent", card_name(c), label));
      return;
    end
    fields = parse_frame(record.bytes);
    check_field(label, "frame length", 48'(fields.length), 48'd64);
    check_field(label, "FCS good", 48'(fields.fcs_good), 48'd1);
    check_field(label, "destination", fields.destination, host.mac);
    check_field(label, "source", fields.source, own_mac);
    check_field(label, "ethertype", 48'(fields.ethertype), 48'h0806);
    check_field(label, "htype", 48'(fields.arp_htype), 48'd1);
    check_field(label, "ptype", 48'(fields.arp_ptype), 48'h0800);
    check_field(label, "hlen", 48'(fields.arp_hlen), 48'd6);
    check_field(label, "plen", 48'(fields.arp_plen), 48'd4);
    check_field(label, "operation", 48'(fields.arp_operation), 48'd2);
    check_field(label, "sender MAC", fields.arp_sender_mac, own_mac);
    check_field(label, "sender IP", 48'(fields.arp_sender_ip), 48'(own_ip));
    check_field(label, "target MAC", fields.arp_target_mac, host.mac);
    check_field(label, "target IP", 48'(fields.arp_target_ip), 48'(host.ip));
    check_field(label, "pad bytes", 48'(fields.padding), 48'd18);
  endfunction

  // COUNTERS
  // The counter rules leave open whether a few kinds of frame are counted,
  // so each open point is a reading that may go either way. A reading is
  // fixed by the first check that can tell, and then holds for both cards
  // for the rest of the run.
  localparam int READINGS = 5;
  localparam string READING_TEXT [READINGS] = '{
    "frames_received counts frames to other MACs",
    "frames_received counts runts, oversize and RX_ER frames with a good FCS",
    "ignored_frames counts frames to other MACs",
    "ignored_frames counts unanswered ARP frames",
    "ignored_frames counts ethertypes other than IPv4 and ARP"};

  int decided [READINGS] = '{-1, -1, -1, -1, -1};

  typedef struct {
    int value [COUNTERS];
    int open [READINGS];                          // frames that each reading would add
    int cut;
    int truncated;
  } prediction_t;

  function automatic prediction_t predict(input int c, input bit since_mark);
    prediction_t p;
    int t [FATES];
    for (int f = 0; f < FATES; f++) t[f] = total[c][f] - (since_mark ? at_mark[c][f] : 0);
    p.value[0] = t[DELIVER] + t[ARP_ANSWER] + t[ARP_REPLACED] + t[ARP_IGNORED] + t[IGNORED] + t[OTHER_TYPE] + t[BUSY];
    p.value[1] = t[FCS_ERROR] + (corrupt == "counter" ? 1 : 0);
    p.value[2] = t[RUNT] - (corrupt == "counter_low" ? 1 : 0);
    p.value[3] = t[OVERSIZE];
    p.value[4] = t[RX_ERROR];
    p.value[5] = t[IGNORED];
    p.value[6] = t[BUSY];
    p.value[7] = frames_seen(c) - (since_mark ? seen_at_mark[c] : 0);
    p.open = '{t[OTHER_MAC], t[RUNT] + t[OVERSIZE] + t[RX_ERROR], t[OTHER_MAC], t[ARP_IGNORED], t[OTHER_TYPE]};
    p.cut = t[CUT];
    p.truncated = truncated[c];
    return p;
  endfunction

  function automatic bit equal16(input int value, input int want);
    return 16'(value) == 16'(want);
  endfunction

  // A frame cut by a reset may land in one error counter, and a reply cut by
  // a reset may or may not count as transmitted.
  function automatic bit fits_with(input int got [COUNTERS], input prediction_t p, input int choice);
    int extra = 0;
    if (!equal16(got[0], p.value[0] + (choice[0] ? p.open[0] : 0) + (choice[1] ? p.open[1] : 0))) return 1'b0;
    if (!equal16(got[5], p.value[5] + (choice[2] ? p.open[2] : 0) + (choice[3] ? p.open[3] : 0)
                         + (choice[4] ? p.open[4] : 0))) return 1'b0;
    for (int k = 1; k <= 4; k++) begin
      int over = (got[k] - p.value[k]) & 32'hFFFF;
      if (over > p.cut) return 1'b0;
      extra += over;
    end
    if (extra > p.cut) return 1'b0;
    if (!equal16(got[6], p.value[6])) return 1'b0;
    return ((p.value[7] - got[7]) & 32'hFFFF) <= p.truncated;
  endfunction

  function automatic bit counters_fit(input int c, input prediction_t p, output string reading);
    int got [COUNTERS];
    int fitting [$];
    reading = "";
    for (int k = 0; k < COUNTERS; k++)
      got[k] = c == 0 ? int'(card[0].counters[k]) : int'(card[1].counters[k]);

    $display("  %-20s %8s %8s", "counter", "value", "expected");
    for (int k = 0; k < COUNTERS; k++) begin
      string note = "";
      if (k == 0) note = $sformatf("+ %0d to other MACs, + %0d dropped with good FCS, if counted", p.open[0], p.open[1]);
      if (k == 5) note = $sformatf("+ %0d to other MACs, + %0d ARP, + %0d other types, if counted",
                                   p.open[2], p.open[3], p.open[4]);
      if (k >= 1 && k <= 4 && p.cut > 0) note = $sformatf("+ up to %0d cut frames", p.cut);
      if (k == 7 && p.truncated > 0) note = $sformatf("- up to %0d cut replies", p.truncated);
      $display("  %-20s %8d %8d %s", COUNTER_NAMES[k], got[k], 16'(p.value[k]), note);
    end

    for (int choice = 0; choice < (1 << READINGS); choice++) begin
      bit allowed = 1'b1;
      for (int r = 0; r < READINGS; r++)
        if (decided[r] >= 0 && p.open[r] > 0 && choice[r] != decided[r][0]) allowed = 1'b0;
      if (allowed && fits_with(got, p, choice)) fitting.push_back(choice);
    end
    if (fitting.size() == 0) return 1'b0;

    for (int r = 0; r < READINGS; r++) begin
      bit same = 1'b1;
      foreach (fitting[k]) if (fitting[k][r] != fitting[0][r]) same = 1'b0;
      if (p.open[r] > 0 && same && decided[r] < 0) begin
        decided[r] = int'(fitting[0][r]);
        reading = {reading, " ", READING_TEXT[r], fitting[0][r] ? " (yes)," : " (no),"};
      end
    end
    return 1'b1;
  endfunction

  task automatic check_counters(input int c, input string moment, input bit after_resets = 1'b0);
    string reading;
    bit    fits;
    repeat (40) @(posedge clock);
    $display("%0t ns: %s counters, %s", $realtime, card_name(c), moment);
    fits = counters_fit(c, predict(c, 1'b0), reading);
    if (fits) begin
      if (after_resets) reading = {" counters kept through the ethernet reset,", reading};
    end else if (after_resets) begin
      $display("  if the last ethernet reset cleared them:");
      fits = counters_fit(c, predict(c, 1'b1), reading);
      if (fits) reading = {" counters cleared by the ethernet reset,", reading};
    end
    if (!fits) check_failed("counters", $sformatf("%s: counters %s differ from every reading", card_name(c), moment));
    else if (reading != "") $display("NOTE reading taken at %s, %s:%s", card_name(c), moment, reading);
  endtask

  // CARD A
  task automatic run_card_a();
    int          c = 0;
    logic [3:0]  slot = address_slot[0];
    mac_t        mac = card_mac(slot);
    ipv4_t       ip = card_ip(slot);
    int          id;
    int          taken;
    octets_t     frame;
    octets_t     packet;
    octets_t     payload;
    octets_t     busy_payload;
    ipv4_header_t header;
    udp_header_t udp;

    // ARP
    $display("%0t ns: card A, ARP", $realtime);
    id = send(c, "arp H1 broadcast", ARP_ANSWER, arp_request_frame(peer(1), BROADCAST, ip), 400);
    frame = arp_reply_frame(slot, peer(1));
    if (corrupt == "arp") frame[31] ^= 8'h01;
    if (corrupt != "unexpected") scoreboard[c].expect_frame("arp reply H1", frame);
    id = send(c, "arp H2 to the card's MAC", ARP_ANSWER, arp_request_frame(peer(2), mac, ip), 400);
    expect_arp_reply(c, "arp reply H2", peer(2));
    id = send(c, "arp for another IP", ARP_IGNORED, arp_request_frame(peer(3), BROADCAST, 32'h0A4A_01FA));
    if (corrupt == "missing") expect_arp_reply(c, "arp reply for another IP", peer(3));
    id = send(c, "arp for card B's IP", ARP_IGNORED, arp_request_frame(peer(3), BROADCAST, card_ip(4'(slot_b))));
    id = send(c, "arp reply to the card", ARP_IGNORED,
              ethernet_frame(mac, peer(3).mac, TYPE_ARP, arp_packet(16'd2, peer(3).mac, peer(3).ip, mac, ip)));
    packet = arp_packet(16'd1, peer(3).mac, peer(3).ip, 48'h0, ip);
    packet[1] = 8'd6;
    id = send(c, "arp with htype 6", ARP_IGNORED, ethernet_frame(BROADCAST, peer(3).mac, TYPE_ARP, packet));
    packet = arp_packet(16'd1, peer(3).mac, peer(3).ip, 48'h0, ip);
    packet[2] = 8'h86;
    packet[3] = 8'hDD;
    id = send(c, "arp with ptype 0x86DD", ARP_IGNORED, ethernet_frame(BROADCAST, peer(3).mac, TYPE_ARP, packet));
    settle(c);
    check_arp_fields(c, "arp reply H1", peer(1));
    check_arp_fields(c, "arp reply H2", peer(2));

    // GOOD REQUESTS
    $display("%0t ns: card A, good requests", $realtime);
    id = send_request(c, "request n=1 H1", peer(1), 1, mac);
    payload = last_payload;
    settle(c);
    check_reply_fields(c, "reply to request n=1 H1", peer(1), echo_reply(payload));

    payload = request_payload(16'(sequence_number++), 2, random_next());
    frame = udp_request_frame(peer(2), mac, ip, payload);
    id = send(c, "request n=2 H2", DELIVER, frame);
    frame = payload;
    if (corrupt == "request") frame[9] ^= 8'h40;
    scoreboard[c].expect_request("request n=2 H2", frame, id);
    frame = udp_reply_frame(slot, peer(2), echo_reply(payload));
    if (corrupt == "reply") frame[50] ^= 8'h02;
    scoreboard[c].expect_frame("reply to request n=2 H2", frame);
    settle(c);
    check_reply_fields(c, "reply to request n=2 H2", peer(2), echo_reply(payload));

    id = send_request(c, "request n=64 H3", peer(3), 64, mac);
    payload = last_payload;
    settle(c);
    check_reply_fields(c, "reply to request n=64 H3", peer(3), echo_reply(payload));

    id = send_request(c, "request n=3 H1, preamble of one byte", peer(1), 3, mac, 12, 1);
    settle(c);
    id = send_request(c, "request n=5 H4, preamble of 12 bytes", peer(4), 5, mac, 12, 12);
    settle(c);
    id = send_request(c, "request n=1 H2 to the broadcast MAC", peer(2), 1, BROADCAST);
    settle(c);

    // Header fields the rules leave free
    payload = request_payload(16'(sequence_number++), 2, random_next());
    header = ipv4_header(peer(5).ip, ip);
    header.flags_offset = 16'h0000;
    header.ttl = 8'd1;
    header.tos = 8'hB8;
    header.identification = 16'h1234;
    udp = udp_header(peer(5).port, REQUEST_PORT);
    udp.checksum = 16'hBEEF;
    id = send(c, "request n=2 H5, DF clear, TTL 1, DSCP 46, UDP checksum set", DELIVER,
              udp_frame(peer(5), mac, header, udp, payload));
    scoreboard[c].expect_request("request n=2 H5 with free fields", payload, id);
    scoreboard[c].expect_frame("reply to request n=2 H5 with free fields", udp_reply_frame(slot, peer(5), echo_reply(payload)));
    settle(c);

    // Largest legal frame, which the engine drops for its length
    payload = request_payload(16'(sequence_number++), 64, random_next());
    while (payload.size() < 1472) payload.push_back(8'(payload.size()));
    frame = udp_request_frame(peer(6), mac, ip, payload);
    id = send(c, "request of 1518 bytes", DELIVER, frame);
    scoreboard[c].expect_request("request of 1518 bytes", payload, id);
    settle(c);

    // RECEIVE ERRORS
    $display("%0t ns: card A, receive errors", $realtime);
    frame = plain_request(peer(7), c, 1);
    frame[$] ^= 8'hFF;
    id = send(c, "request with a bad FCS", FCS_ERROR, frame);
    frame = plain_request(peer(7), c, 2);
    frame[50] ^= 8'h01;
    id = send(c, "request with a flipped data bit", FCS_ERROR, frame);
    id = send(c, "request with RX_ER at byte 40", RX_ERROR, plain_request(peer(7), c, 2), 12, 7, 40);
    id = send(c, "request with RX_ER in the FCS", RX_ERROR, plain_request(peer(7), c, 1), 12, 7, 62);
    frame = ethernet_frame(BROADCAST, peer(7).mac, TYPE_ARP, arp_packet(16'd1, peer(7).mac, peer(7).ip, 48'h0, ip), 59);
    id = send(c, "arp request of 63 bytes", RUNT, frame);
    frame = append_fcs(slice(plain_request(peer(7), c, 1), 0, 40));
    id = send(c, "request cut to 44 bytes", RUNT, frame);
    payload = request_payload(16'(sequence_number++), 64, random_next());
    while (payload.size() < 1473) payload.push_back(8'(payload.size()));
    id = send(c, "request of 1519 bytes", OVERSIZE, udp_request_frame(peer(7), mac, ip, payload));
    while (payload.size() < 1554) payload.push_back(8'(payload.size()));
    id = send(c, "request of 1600 bytes", OVERSIZE, udp_request_frame(peer(7), mac, ip, payload));
    id = send_request(c, "request n=2 H7 after the errors", peer(7), 2, mac);
    settle(c);

    // FRAMES THE RULES DROP
    $display("%0t ns: card A, frames to drop", $realtime);
    payload = request_payload(16'(sequence_number++), 2, random_next());
    udp = udp_header(peer(8).port, REQUEST_PORT);
    id = send(c, "request to card B's MAC and IP", OTHER_MAC, udp_request_frame(peer(8), card_mac(4'(slot_b)), card_ip(4'(slot_b)), payload));
    id = send(c, "request to another unicast MAC", OTHER_MAC, udp_request_frame(peer(8), peer(9).mac, ip, payload));
    id = send(c, "request to a multicast MAC", OTHER_MAC, udp_request_frame(peer(8), 48'h01_00_5E_00_00_01, ip, payload));
    id = send(c, "request to card B's IP", IGNORED, udp_request_frame(peer(8), mac, card_ip(4'(slot_b)), payload));
    id = send(c, "request to 10.74.1.250", IGNORED, udp_request_frame(peer(8), mac, 32'h0A4A_01FA, payload));
    id = send(c, "request to the broadcast IP", IGNORED, udp_request_frame(peer(8), BROADCAST, 32'h0A4A_01FF, payload));
    header = ipv4_header(peer(8).ip, ip);
    header.ihl = 4'd6;
    id = send(c, "request with IP options", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    header = ipv4_header(peer(8).ip, ip);
    header.flags_offset = 16'h2000;
    id = send(c, "request with MF set", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    header.flags_offset = 16'h0010;
    id = send(c, "request with fragment offset 128", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    header.flags_offset = 16'h4000;
    packet = ipv4_packet(header, udp_datagram(udp, payload));
    packet[11] ^= 8'h01;
    id = send(c, "request with a bad header checksum", IGNORED, ethernet_frame(mac, peer(8).mac, TYPE_IPV4, packet));
    header.version = 4'd6;
    id = send(c, "request with IP version 6", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    header = ipv4_header(peer(8).ip, ip);
    id = send(c, "request to UDP port 50001", IGNORED,
              udp_frame(peer(8), mac, header, udp_header(peer(8).port, 16'd50001), payload));
    header.protocol = 8'd1;
    packet = {8'h08, 8'h00, 8'hF7, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00};
    id = send(c, "ICMP echo request", IGNORED, ethernet_frame(mac, peer(8).mac, TYPE_IPV4, ipv4_packet(header, packet)));
    header = ipv4_header(peer(8).ip, ip);
    header.total_length = 28 + payload.size() + 20;
    id = send(c, "request with an IP total length past the frame", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    header.total_length = -1;
    udp.length = 8 + payload.size() + 8;
    id = send(c, "request with a UDP length past the IP length", IGNORED, udp_frame(peer(8), mac, header, udp, payload));
    id = send(c, "IPv6 ethertype", OTHER_TYPE, ethernet_frame(mac, peer(8).mac, 16'h86DD, payload));
    id = send_request(c, "request n=2 H8 after the drops", peer(8), 2, mac);
    settle(c);

    // BACK TO BACK
    $display("%0t ns: card A, back to back", $realtime);
    frame = plain_request(peer(9), c, 2);
    frame[$] ^= 8'h10;
    id = send(c, "burst: bad FCS", FCS_ERROR, frame);
    id = send(c, "burst: other MAC", OTHER_MAC, udp_request_frame(peer(9), peer(10).mac, ip, payload));
    id = send(c, "burst: arp H2", ARP_ANSWER, arp_request_frame(peer(2), BROADCAST, ip));
    expect_arp_reply(c, "burst: arp reply H2", peer(2));
    id = send(c, "burst: arp of 63 bytes", RUNT,
              ethernet_frame(BROADCAST, peer(9).mac, TYPE_ARP, arp_packet(16'd1, peer(9).mac, peer(9).ip, 48'h0, ip), 59));
    id = send_request(c, "burst: request n=4 H3", peer(3), 4, mac);
    id = send(c, "burst: UDP port 50001", IGNORED,
              udp_frame(peer(9), mac, ipv4_header(peer(9).ip, ip), udp_header(peer(9).port, 16'd50001), payload));
    id = send(c, "burst: card B's IP", IGNORED, udp_request_frame(peer(9), mac, card_ip(4'(slot_b)), payload));
    id = send(c, "burst: arp for another IP", ARP_IGNORED, arp_request_frame(peer(9), BROADCAST, 32'h0A4A_01FA));
    id = send(c, "burst: RX_ER", RX_ERROR, plain_request(peer(9), c, 1), 12, 7, 20);
    header = ipv4_header(peer(9).ip, ip);
    header.protocol = 8'd1;
    packet = {8'h08, 8'h00, 8'hF7, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00};
    id = send(c, "burst: ICMP", IGNORED, ethernet_frame(mac, peer(9).mac, TYPE_IPV4, ipv4_packet(header, packet)));
    settle(c);

    // ENGINE BUSY
    $display("%0t ns: card A, engine busy", $realtime);
    card[0].engine.latency = 3000;
    taken = requests_taken(c);
    id = send_request(c, "request n=8 H4, slow engine", peer(4), 8, mac);
    wait_taken(c, taken);
    repeat (10) @(posedge clock);
    busy_payload = request_payload(16'(sequence_number++), 1, random_next());
    id = send(c, "request n=1 H5 while the engine is busy", BUSY, udp_request_frame(peer(5), mac, ip, busy_payload));
    id = send(c, "arp H6 while the engine is busy", ARP_ANSWER, arp_request_frame(peer(6), BROADCAST, ip));
    expect_arp_reply(c, "arp reply H6 while the engine is busy", peer(6));
    settle(c);
    card[0].engine.latency = 20;
    id = send(c, "request n=1 H5 repeated", DELIVER, udp_request_frame(peer(5), mac, ip, busy_payload));
    scoreboard[c].expect_request("request n=1 H5 repeated", busy_payload, id);
    scoreboard[c].expect_frame("reply to request n=1 H5 repeated", udp_reply_frame(slot, peer(5), echo_reply(busy_payload)));
    settle(c);

    // ARP DURING A REPLY
    $display("%0t ns: card A, ARP during a reply", $realtime);
    id = send_request(c, "request n=64 H1", peer(1), 64, mac);
    wait_sent(c, id);
    wait_transmitting(c);
    id = send(c, "arp H5 during the reply", ARP_REPLACED, arp_request_frame(peer(5), BROADCAST, ip));
    id = send(c, "arp H6 during the reply", ARP_ANSWER, arp_request_frame(peer(6), BROADCAST, ip));
    expect_arp_reply(c, "arp reply H6 after the reply", peer(6));
    wait_sent(c, id);
    if (card[0].host.transmitting !== 1'b1)
      check_failed("order", "card A: the reply ended before both ARP requests were received, the test proves nothing");
    settle(c);
    begin
      int udp_at = scoreboard[c].position("reply to request n=64 H1");
      int arp_at = scoreboard[c].position("arp reply H6 after the reply");
      if (corrupt == "order" ? !(arp_at < udp_at) : !(udp_at >= 0 && arp_at > udp_at))
        check_failed("order", $sformatf("card A: the ARP reply left at position %0d, the UDP reply at %0d", arp_at, udp_at));
    end

    settle(c, 5000.0);
    check_counters(c, "at the end");
  endtask

  // CARD B
  task automatic run_card_b();
    int          c = 1;
    logic [3:0]  slot = address_slot[1];
    mac_t        mac = card_mac(slot);
    ipv4_t       ip = card_ip(slot);
    int          id;
    int          taken;
    octets_t     payload;

    // Second slot value: ARP, a request, and card A's addresses ignored
    $display("%0t ns: card B, own addresses", $realtime);
    id = send(c, "arp H1 for card B", ARP_ANSWER, arp_request_frame(peer(1), BROADCAST, ip), 400);
    expect_arp_reply(c, "arp reply H1 from card B", peer(1));
    id = send(c, "arp for card A's IP", ARP_IGNORED, arp_request_frame(peer(1), BROADCAST, card_ip(address_slot[0])));
    id = send_request(c, "request n=2 H2 to card B", peer(2), 2, mac);
    payload = last_payload;
    id = send(c, "request to card A's MAC and IP", OTHER_MAC,
              udp_request_frame(peer(3), card_mac(address_slot[0]), card_ip(address_slot[0]), payload));
    id = send(c, "request to card B's MAC with card A's IP", IGNORED,
              udp_request_frame(peer(3), mac, card_ip(address_slot[0]), payload));
    settle(c);
    check_arp_fields(c, "arp reply H1 from card B", peer(1));
    check_reply_fields(c, "reply to request n=2 H2 to card B", peer(2), echo_reply(payload));

    // The straps are read once after reset
    slot_pins[1] = 4'(slot_c);
    repeat (100) @(posedge clock);
    id = send_request(c, "request n=1 H3 after the straps changed", peer(3), 1, mac);
    id = send(c, "arp for the new straps' IP", ARP_IGNORED, arp_request_frame(peer(3), BROADCAST, card_ip(4'(slot_c))));
    settle(c);
    check_counters(c, "before the resets");

    // Ethernet reset while the engine works on a request
    $display("%0t ns: card B, resets", $realtime);
    card[1].engine.latency = 2000;
    taken = requests_taken(c);
    id = send_request(c, "request n=4 H4 lost in a reset", peer(4), 4, mac, 12, 7, 1'b0);
    wait_taken(c, taken);
    repeat (50) @(posedge clock);
    card[1].engine.latency = 20;
    address_slot[1] = 4'(slot_c);
    slot = address_slot[1];
    mac = card_mac(slot);
    ip = card_ip(slot);
    pulse_reset(c, 16);

    // A frame starting in the first RXC cycle after the receive reset
    @(negedge card[1].rx_reset);
    id = send_request(c, "request n=1 H5 right after the reset", peer(5), 1, mac);
    settle(c);
    check_reply_fields(c, "reply to request n=1 H5 right after the reset", peer(5), echo_reply(last_payload));

    // Ethernet reset while a reply leaves
    id = send_request(c, "request n=64 H6, reply cut by a reset", peer(6), 64, mac);
    wait_sent(c, id);
    wait_transmitting(c);
    #1000.0;
    truncation_allowed[1] = 1;
    card[1].host.tx_error_allowed = 1'b1;
    pulse_reset(c, 16);
    repeat (200) @(posedge clock);
    truncation_allowed[1] = 0;
    card[1].host.tx_error_allowed = 1'b0;
    id = send_request(c, "request n=2 H6 after the cut reply", peer(6), 2, mac);
    settle(c);

    // Ethernet reset in the middle of a received frame
    mark_reset(c);
    id = send(c, "request n=16 H7 cut by an ethernet reset", CUT, plain_request(peer(7), c, 16));
    void'(send_request(c, "request n=2 H8 after the cut frame", peer(8), 2, mac));
    while (!card[1].host.frame_start.exists(id)) @(posedge clock);
    #400.0;
    pulse_reset(c, 8, 1'b0);
    settle(c);

    // Receive reset alone, between frames and in the middle of one
    receive_reset[1] = 1'b1;
    #20.0;
    receive_reset[1] = 1'b0;
    #200.0;
    id = send_request(c, "request n=2 H11 after a receive reset between frames", peer(11), 2, mac);
    settle(c);

    id = send(c, "request n=16 H9 cut by a receive reset", CUT, plain_request(peer(9), c, 16));
    void'(send_request(c, "request n=2 H10 after the receive reset", peer(10), 2, mac));
    while (!card[1].host.frame_start.exists(id)) @(posedge clock);
    #400.0;
    receive_reset[1] = 1'b1;
    #20.0;
    receive_reset[1] = 1'b0;
    settle(c);
    id = send(c, "arp H1 for the new straps' IP", ARP_ANSWER, arp_request_frame(peer(1), BROADCAST, ip));
    expect_arp_reply(c, "arp reply H1 with the new straps", peer(1));
    id = send(c, "arp for the old straps' IP", ARP_IGNORED, arp_request_frame(peer(1), BROADCAST, card_ip(4'(slot_b))));
    settle(c, 5000.0);
    check_arp_fields(c, "arp reply H1 with the new straps", peer(1));
    check_counters(c, "at the end", 1'b1);
  endtask

  // SELF TEST OF THE BUILDERS
  // Published check values: CRC-32 of "123456789" and the header checksum
  // example with source 192.168.0.1 and destination 192.168.0.199.
  function automatic void check_builders();
    octets_t text = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    octets_t header = {8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                        8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
    octets_t frame;
    logic [31:0] crc_wanted = corrupt == "builder" ? 32'hCBF4_3927 : 32'hCBF4_3926;
    declare_check("builder");
    if (crc32(text) != crc_wanted)
      check_failed("builder", $sformatf("CRC-32 of 123456789 is %h, expected %h", crc32(text), crc_wanted));
    if (~ones_sum(header, 0, 20) != 16'hB861)
      check_failed("builder", $sformatf("header checksum %h, expected b861", ~ones_sum(header, 0, 20)));
    frame = arp_reply_frame(4'd0, peer(1));
    if (frame.size() != 64 || !fcs_good(frame) || get48(frame, 6) != 48'h02_5A_1A_00_00_10
        || get32(frame, 28) != 32'h0A_4A_01_10)
      check_failed("builder", $sformatf("ARP reply for slot 0: %s", hex(frame)));
  endfunction

  // RUN
  logic       started = 1'b0;
  logic [1:0] card_done = 2'b00;

  task automatic finish();
    int errors;
    foreach (scoreboard[c]) if (scoreboard[c] != null) scoreboard[c].final_check();
    errors = total_errors();
    $write("CHECKS");
    foreach (check_names[k]) $write(" %s %0d,", check_names[k], error_count[check_names[k]]);
    $write("\n");
    if (errors == 0) begin
      $display("PASS tb_udp_endpoint seed %0d, slots %0d %0d %0d, skew %0.2f ns, RXC %0.1f and %0.1f ppm",
               seed, slot_a, slot_b, slot_c, skew_ns, ppm[0], ppm[1]);
      $finish;
    end else begin
      $display("FAIL tb_udp_endpoint seed %0d, %0d errors", seed, errors);
      $fatal(1, "tb_udp_endpoint failed");
    end
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("SLOT_A=%d", slot_a));
    void'($value$plusargs("SLOT_B=%d", slot_b));
    void'($value$plusargs("SLOT_C=%d", slot_c));
    void'($value$plusargs("SKEW_NS=%f", skew_ns));
    void'($value$plusargs("CORRUPT=%s", corrupt));
    void'($value$plusargs("LIMIT_US=%f", limit_us));
    if (corrupt == "timeout") limit_us = 30.0;
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    for (int c = 0; c < 2; c++) begin
      ppm[c] = random_real(-100.0, 100.0);
      phase[c] = random_real(0.0, 8.0);
    end
    void'($value$plusargs("PPM_A=%f", ppm[0]));
    void'($value$plusargs("PPM_B=%f", ppm[1]));
    $display("seed %0d, slots A %0d, B %0d then %0d, skew %0.2f ns, RXC A %0.1f ppm phase %0.3f ns, B %0.1f ppm phase %0.3f ns%s",
             seed, slot_a, slot_b, slot_c, skew_ns, ppm[0], phase[0], ppm[1], phase[1],
             corrupt == "" ? "" : {", planted fault ", corrupt});

    declare_check("options");
    if (slot_a == slot_b || slot_b == slot_c || slot_a == slot_c
        || !(slot_a inside {[0:15]}) || !(slot_b inside {[0:15]}) || !(slot_c inside {[0:15]})) begin
      check_failed("options", $sformatf("slots %0d, %0d and %0d must be three different values from 0 to 15",
                                        slot_a, slot_b, slot_c));
      finish();
    end
    declare_check("early");
    declare_check("fields");
    declare_check("order");
    declare_check("counters");
    declare_check("missing");
    declare_check("timeout");
    check_builders();
    scoreboard[0] = new("card A");
    scoreboard[1] = new("card B");
    address_slot[0] = 4'(slot_a);
    address_slot[1] = 4'(slot_b);
    slot_pins[0] = 4'(slot_a);
    slot_pins[1] = 4'(slot_b);

    card[0].host.ppm = ppm[0];
    card[0].host.phase_ns = phase[0];
    card[0].host.skew_ns = skew_ns;
    card[1].host.ppm = ppm[1];
    card[1].host.phase_ns = phase[1];
    card[1].host.skew_ns = skew_ns;
    if (corrupt == "gap") card[0].host.minimum_gap = 100_000;
    if (corrupt == "preamble") card[0].host.preamble_length = 8;
    if (corrupt == "txc") card[0].host.txc_period_ns = 8.2;
    if (corrupt == "tx_error") card[0].host.planted_error = 1;
    if (corrupt == "request_protocol") card[0].engine.planted_length = 1;
    if (corrupt == "reply_protocol") card[0].engine.planted_done = 1000;
    card[0].host.start();
    card[1].host.start();

    // The transmit pins are watched from the end of the power-on reset, since
    // registers that start at random values in the simulation may pulse TX_EN
    // before the reset has cleared them.
    repeat (20) @(negedge clock);
    reset = 2'b00;
    repeat (4) @(negedge clock);
    card[0].host.monitoring = 1'b1;
    card[1].host.monitoring = 1'b1;
    repeat (200) @(posedge clock);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < COUNTERS; k++)
        if ((c == 0 ? card[0].counters[k] : card[1].counters[k]) != 16'd0)
          check_failed("counters", $sformatf("%s: %s is %0d after the power-on reset, before any frame", card_name(c),
                                             COUNTER_NAMES[k], c == 0 ? card[0].counters[k] : card[1].counters[k]));

    started = 1'b1;
    wait (card_done == 2'b11);
    finish();
  end

  initial begin
    wait (started);
    run_card_a();
    card_done[0] = 1'b1;
  end

  initial begin
    wait (started);
    run_card_b();
    card_done[1] = 1'b1;
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    check_failed("timeout", $sformatf("the run did not end within %0.0f us", limit_us));
    finish();
  end

endmodule
