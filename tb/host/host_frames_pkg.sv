// Ethernet, ARP, IPv4 and UDP frames for the host benches, built and parsed byte by byte.
package host_frames_pkg;

  typedef logic [7:0]  octets_t [$];
  typedef logic [47:0] mac_t;
  typedef logic [31:0] ipv4_t;

  localparam logic [15:0] REQUEST_PORT = 16'd50000;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP = 16'h0806;
  localparam mac_t        BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam int          MINIMUM_FRAME = 64;    // destination address to FCS
  localparam int          MAXIMUM_FRAME = 1518;

  // ERROR ACCOUNTING
  // Every check has a name, so that a run script can tell which one fired.
  int    error_count [string];
  string check_names [$];

  function automatic void declare_check(input string check);
    if (!error_count.exists(check)) begin
      error_count[check] = 0;
      check_names.push_back(check);
    end
  endfunction

  function automatic void check_failed(input string check, input string message);
    declare_check(check);
    error_count[check]++;
    if (error_count[check] <= 20)
      $display("ERROR %s at %0t ns: %s", check, $realtime, message);
  endfunction

  function automatic int total_errors();
    int total = 0;
    foreach (check_names[k]) total += error_count[check_names[k]];
    return total;
  endfunction

  // ADDRESSES
  function automatic mac_t card_mac(input logic [3:0] slot);
    return {40'h02_5A_1A_00_00, 8'h10 + {4'h0, slot}};
  endfunction

  function automatic ipv4_t card_ip(input logic [3:0] slot);
    return {8'd10, 8'd74, 8'd1, 8'd16 + {4'h0, slot}};
  endfunction

  typedef struct {
    mac_t        mac;
    ipv4_t       ip;
    logic [15:0] port;
  } peer_t;

  // Hosts on the network, numbered from 1
  function automatic peer_t peer(input int number);
    peer_t result;
    result.mac = {40'h00_1B_21_3A_4C, 8'(number)};
    result.ip = {8'd10, 8'd74, 8'd1, 8'(100 + number)};
    result.port = 16'(40000 + number);
    return result;
  endfunction

  // BYTE ACCESS
  function automatic void put16(ref octets_t bytes, input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t bytes, input logic [31:0] value);
    for (int k = 3; k >= 0; k--) bytes.push_back(value[8*k +: 8]);
  endfunction

  function automatic void put48(ref octets_t bytes, input logic [47:0] value);
    for (int k = 5; k >= 0; k--) bytes.push_back(value[8*k +: 8]);
  endfunction

  function automatic logic [15:0] get16(input octets_t bytes, input int at);
    if (at + 1 >= bytes.size()) return 16'hxxxx;
    return {bytes[at], bytes[at+1]};
  endfunction

  function automatic logic [31:0] get32(input octets_t bytes, input int at);
    if (at + 3 >= bytes.size()) return 32'hxxxx_xxxx;
    return {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
  endfunction

  function automatic logic [47:0] get48(input octets_t bytes, input int at);
    if (at + 5 >= bytes.size()) return 48'hxxxx_xxxx_xxxx;
    return {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3], bytes[at+4], bytes[at+5]};
  endfunction

  function automatic octets_t slice(input octets_t bytes, input int first, input int count);
    octets_t result;
    for (int k = first; k < first + count && k < bytes.size(); k++) result.push_back(bytes[k]);
    return result;
  endfunction

  function automatic string hex(input octets_t bytes, input int limit = 96);
    string text = "";
    foreach (bytes[k]) begin
      if (k == limit) return $sformatf("%s... (%0d bytes)", text, bytes.size());
      text = {text, $sformatf("%02x", bytes[k]), (k % 16 == 15) ? " | " : " "};
    end
    return text;
  endfunction

  function automatic string mac_text(input mac_t mac);
    return $sformatf("%02x:%02x:%02x:%02x:%02x:%02x",
                     mac[47:40], mac[39:32], mac[31:24], mac[23:16], mac[15:8], mac[7:0]);
  endfunction

  function automatic string ip_text(input ipv4_t ip);
    return $sformatf("%0d.%0d.%0d.%0d", ip[31:24], ip[23:16], ip[15:8], ip[7:0]);
  endfunction

  // CRC-32 AND CHECKSUM
  // Reflected CRC-32 of IEEE 802.3. The FCS goes out least significant byte first.
  function automatic logic [31:0] crc32(input octets_t bytes);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[k]) begin
      crc ^= {24'h0, bytes[k]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic octets_t append_fcs(input octets_t frame);
    logic [31:0] crc = crc32(frame);
    for (int k = 0; k < 4; k++) frame.push_back(crc[8*k +: 8]);
    return frame;
  endfunction

  function automatic bit fcs_good(input octets_t frame);
    if (frame.size() < 5) return 1'b0;
    return crc32(slice(frame, 0, frame.size() - 4)) == {frame[$], frame[$-1], frame[$-2], frame[$-3]};
  endfunction

  function automatic logic [15:0] ones_sum(input octets_t bytes, input int first, input int count);
    logic [31:0] sum = 0;
    for (int k = first; k < first + count; k += 2)
      sum += {16'h0, bytes[k], (k + 1 < first + count) ? bytes[k+1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  // BUILDERS
  typedef struct {
    logic [3:0]  version;
    logic [3:0]  ihl;                           // above 5: NOP options fill the rest
    logic [7:0]  tos;
    int          total_length;                  // -1: from the contents
    logic [15:0] identification;
    logic [15:0] flags_offset;
    logic [7:0]  ttl;
    logic [7:0]  protocol;
    int          checksum;                      // -1: computed
    ipv4_t       source;
    ipv4_t       destination;
  } ipv4_header_t;

  typedef struct {
    logic [15:0] source_port;
    logic [15:0] destination_port;
    int          length;                        // -1: from the payload
    logic [15:0] checksum;
  } udp_header_t;

  function automatic ipv4_header_t ipv4_header(input ipv4_t source, input ipv4_t destination);
    ipv4_header_t header;
    header.version = 4'd4;
    header.ihl = 4'd5;
    header.tos = 8'h00;
    header.total_length = -1;
    header.identification = 16'h0000;
    header.flags_offset = 16'h4000;
    header.ttl = 8'd64;
    header.protocol = 8'd17;
    header.checksum = -1;
    header.source = source;
    header.destination = destination;
    return header;
  endfunction

  function automatic udp_header_t udp_header(input logic [15:0] source_port, input logic [15:0] destination_port);
    udp_header_t header;
    header.source_port = source_port;
    header.destination_port = destination_port;
    header.length = -1;
    header.checksum = 16'h0000;
    return header;
  endfunction

  function automatic octets_t ipv4_packet(input ipv4_header_t header, input octets_t body);
    octets_t packet;
    int header_bytes = 4 * int'(header.ihl);
    logic [15:0] checksum;
    packet.push_back({header.version, header.ihl});
    packet.push_back(header.tos);
    put16(packet, header.total_length < 0 ? 16'(header_bytes + body.size()) : 16'(header.total_length));
    put16(packet, header.identification);
    put16(packet, header.flags_offset);
    packet.push_back(header.ttl);
    packet.push_back(header.protocol);
    put16(packet, 16'h0000);
    put32(packet, header.source);
    put32(packet, header.destination);
    while (packet.size() < header_bytes) packet.push_back(8'h01);
    checksum = header.checksum < 0 ? ~ones_sum(packet, 0, header_bytes) : 16'(header.checksum);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    foreach (body[k]) packet.push_back(body[k]);
    return packet;
  endfunction

  function automatic octets_t udp_datagram(input udp_header_t header, input octets_t payload);
    octets_t datagram;
    put16(datagram, header.source_port);
    put16(datagram, header.destination_port);
    put16(datagram, header.length < 0 ? 16'(8 + payload.size()) : 16'(header.length));
    put16(datagram, header.checksum);
    foreach (payload[k]) datagram.push_back(payload[k]);
    return datagram;
  endfunction

  function automatic octets_t arp_packet(input logic [15:0] operation, input mac_t sender_mac, input ipv4_t sender_ip,
                                         input mac_t target_mac, input ipv4_t target_ip);
    octets_t packet;
    put16(packet, 16'd1);
    put16(packet, TYPE_IPV4);
    packet.push_back(8'd6);
    packet.push_back(8'd4);
    put16(packet, operation);
    put48(packet, sender_mac);
    put32(packet, sender_ip);
    put48(packet, target_mac);
    put32(packet, target_ip);
    return packet;
  endfunction

  // Header, body, zero padding up to pad_to bytes, FCS
  function automatic octets_t ethernet_frame(input mac_t destination, input mac_t source, input logic [15:0] ethertype,
                                             input octets_t body, input int pad_to = 60);
    octets_t frame;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, ethertype);
    foreach (body[k]) frame.push_back(body[k]);
    while (frame.size() < pad_to) frame.push_back(8'h00);
    return append_fcs(frame);
  endfunction

  // REQUESTS AND REPLIES
  function automatic octets_t request_payload(input logic [15:0] sequence_number, input int operations,
                                              input int unsigned seed);
    octets_t payload;
    int unsigned state = seed ^ 32'h9E37_79B9;
    put16(payload, 16'h5A1A);
    put16(payload, sequence_number);
    put16(payload, 16'(operations));
    put16(payload, 16'h0000);
    for (int k = 0; k < operations; k++) begin
      state = state * 1664525 + 1013904223;
      put32(payload, {(state[31] ? 4'd2 : 4'd1), 28'(state)});
      state = state * 1664525 + 1013904223;
      put32(payload, state);
    end
    return payload;
  endfunction

  function automatic bit request_well_formed(input octets_t request);
    int operations;
    if (request.size() < 8) return 1'b0;
    operations = int'(get16(request, 4));
    return get16(request, 0) == 16'h5A1A && operations >= 1 && operations <= 64
           && request.size() == 8 + 8 * operations;
  endfunction

  // The engine model's answer: the request header, then per operation a zero
  // status, three zero bytes and data made from the operation itself.
  function automatic octets_t echo_reply(input octets_t request);
    octets_t reply = slice(request, 0, 8);
    int operations = int'(get16(request, 4));
    for (int k = 0; k < operations; k++) begin
      logic [31:0] data = ~get32(request, 12 + 8 * k) ^ {4{8'(k)}};
      put32(reply, 32'h0000_0000);
      put32(reply, data);
    end
    return reply;
  endfunction

  function automatic octets_t udp_request_frame(input peer_t host, input mac_t card, input ipv4_t card_address,
                                                input octets_t payload);
    return ethernet_frame(card, host.mac, TYPE_IPV4,
                          ipv4_packet(ipv4_header(host.ip, card_address),
                                      udp_datagram(udp_header(host.port, REQUEST_PORT), payload)));
  endfunction

  function automatic octets_t udp_reply_frame(input logic [3:0] slot, input peer_t host, input octets_t payload);
    return ethernet_frame(host.mac, card_mac(slot), TYPE_IPV4,
                          ipv4_packet(ipv4_header(card_ip(slot), host.ip),
                                      udp_datagram(udp_header(REQUEST_PORT, host.port), payload)));
  endfunction

  function automatic octets_t arp_request_frame(input peer_t host, input mac_t destination, input ipv4_t target);
    return ethernet_frame(destination, host.mac, TYPE_ARP, arp_packet(16'd1, host.mac, host.ip, 48'h0, target));
  endfunction

  function automatic octets_t arp_reply_frame(input logic [3:0] slot, input peer_t host);
    return ethernet_frame(host.mac, card_mac(slot), TYPE_ARP,
                          arp_packet(16'd2, card_mac(slot), card_ip(slot), host.mac, host.ip));
  endfunction

  // PARSER
  typedef struct {
    int          length;                        // destination address to FCS
    bit          fcs_good;
    mac_t        destination;
    mac_t        source;
    logic [15:0] ethertype;
    logic [15:0] arp_htype;
    logic [15:0] arp_ptype;
    logic [7:0]  arp_hlen;
    logic [7:0]  arp_plen;
    logic [15:0] arp_operation;
    mac_t        arp_sender_mac;
    ipv4_t       arp_sender_ip;
    mac_t        arp_target_mac;
    ipv4_t       arp_target_ip;
    logic [3:0]  ip_version;
    logic [3:0]  ip_ihl;
    logic [7:0]  ip_tos;
    logic [15:0] ip_total_length;
    logic [15:0] ip_identification;
    logic [15:0] ip_flags_offset;
    logic [7:0]  ip_ttl;
    logic [7:0]  ip_protocol;
    bit          ip_checksum_good;
    ipv4_t       ip_source;
    ipv4_t       ip_destination;
    logic [15:0] udp_source_port;
    logic [15:0] udp_destination_port;
    logic [15:0] udp_length;
    logic [15:0] udp_checksum;
    int          payload_offset;
    int          payload_length;
    int          padding;                       // bytes between the packet and the FCS
    bit          padding_zero;
  } frame_fields_t;

  function automatic frame_fields_t parse_frame(input octets_t frame);
    frame_fields_t fields;
    int end_of_data = frame.size() - 4;
    int packet_end = 14;
    fields = '{default: 0};
    fields.length = frame.size();
    fields.fcs_good = fcs_good(frame);
    fields.destination = get48(frame, 0);
    fields.source = get48(frame, 6);
    fields.ethertype = get16(frame, 12);
    if (fields.ethertype == TYPE_ARP && end_of_data >= 42) begin
      fields.arp_htype = get16(frame, 14);
      fields.arp_ptype = get16(frame, 16);
      fields.arp_hlen = frame[18];
      fields.arp_plen = frame[19];
      fields.arp_operation = get16(frame, 20);
      fields.arp_sender_mac = get48(frame, 22);
      fields.arp_sender_ip = get32(frame, 28);
      fields.arp_target_mac = get48(frame, 32);
      fields.arp_target_ip = get32(frame, 38);
      packet_end = 42;
    end else if (fields.ethertype == TYPE_IPV4 && end_of_data >= 34) begin
      int header_bytes;
      fields.ip_version = frame[14][7:4];
      fields.ip_ihl = frame[14][3:0];
      header_bytes = 4 * int'(fields.ip_ihl);
      fields.ip_tos = frame[15];
      fields.ip_total_length = get16(frame, 16);
      fields.ip_identification = get16(frame, 18);
      fields.ip_flags_offset = get16(frame, 20);
      fields.ip_ttl = frame[22];
      fields.ip_protocol = frame[23];
      fields.ip_checksum_good = header_bytes >= 20 && 14 + header_bytes <= end_of_data
                                && ones_sum(frame, 14, header_bytes) == 16'hFFFF;
      fields.ip_source = get32(frame, 26);
      fields.ip_destination = get32(frame, 30);
      packet_end = 14 + int'(fields.ip_total_length);
      if (fields.ip_protocol == 8'd17 && 14 + header_bytes + 8 <= end_of_data) begin
        int udp_at = 14 + header_bytes;
        fields.udp_source_port = get16(frame, udp_at);
        fields.udp_destination_port = get16(frame, udp_at + 2);
        fields.udp_length = get16(frame, udp_at + 4);
        fields.udp_checksum = get16(frame, udp_at + 6);
        fields.payload_offset = udp_at + 8;
        fields.payload_length = int'(fields.udp_length) - 8;
      end
    end
    fields.padding = end_of_data - packet_end;
    fields.padding_zero = 1'b1;
    for (int k = packet_end; k < end_of_data; k++)
      if (k >= 0 && frame[k] != 8'h00) fields.padding_zero = 1'b0;
    return fields;
  endfunction

  // Names and values of the fields in which two frames differ
  function automatic string field_differences(input octets_t expected, input octets_t actual);
    frame_fields_t want = parse_frame(expected);
    frame_fields_t got = parse_frame(actual);
    string text = "";
    if (want.length != got.length) text = {text, $sformatf(" length %0d/%0d", want.length, got.length)};
    if (want.fcs_good != got.fcs_good) text = {text, $sformatf(" fcs_good %0d/%0d", want.fcs_good, got.fcs_good)};
    if (want.destination != got.destination)
      text = {text, " destination ", mac_text(want.destination), "/", mac_text(got.destination)};
    if (want.source != got.source) text = {text, " source ", mac_text(want.source), "/", mac_text(got.source)};
    if (want.ethertype != got.ethertype) text = {text, $sformatf(" ethertype %h/%h", want.ethertype, got.ethertype)};
    if (want.arp_operation != got.arp_operation)
      text = {text, $sformatf(" arp_operation %0d/%0d", want.arp_operation, got.arp_operation)};
    if (want.arp_sender_mac != got.arp_sender_mac)
      text = {text, " arp_sender_mac ", mac_text(want.arp_sender_mac), "/", mac_text(got.arp_sender_mac)};
    if (want.arp_sender_ip != got.arp_sender_ip)
      text = {text, " arp_sender_ip ", ip_text(want.arp_sender_ip), "/", ip_text(got.arp_sender_ip)};
    if (want.arp_target_mac != got.arp_target_mac)
      text = {text, " arp_target_mac ", mac_text(want.arp_target_mac), "/", mac_text(got.arp_target_mac)};
    if (want.arp_target_ip != got.arp_target_ip)
      text = {text, " arp_target_ip ", ip_text(want.arp_target_ip), "/", ip_text(got.arp_target_ip)};
    if ({want.arp_htype, want.arp_ptype, want.arp_hlen, want.arp_plen} != {got.arp_htype, got.arp_ptype, got.arp_hlen, got.arp_plen})
      text = {text, $sformatf(" arp htype/ptype/hlen/plen %h %h %h %h/%h %h %h %h", want.arp_htype, want.arp_ptype,
                              want.arp_hlen, want.arp_plen, got.arp_htype, got.arp_ptype, got.arp_hlen, got.arp_plen)};
    if ({want.ip_version, want.ip_ihl, want.ip_tos} != {got.ip_version, got.ip_ihl, got.ip_tos})
      text = {text, $sformatf(" ip version/ihl/tos %h %h %h/%h %h %h", want.ip_version, want.ip_ihl, want.ip_tos,
                              got.ip_version, got.ip_ihl, got.ip_tos)};
    if (want.ip_total_length != got.ip_total_length)
      text = {text, $sformatf(" ip_total_length %0d/%0d", want.ip_total_length, got.ip_total_length)};
    if (want.ip_identification != got.ip_identification)
      text = {text, $sformatf(" ip_identification %h/%h", want.ip_identification, got.ip_identification)};
    if (want.ip_flags_offset != got.ip_flags_offset)
      text = {text, $sformatf(" ip_flags_offset %h/%h", want.ip_flags_offset, got.ip_flags_offset)};
    if (want.ip_ttl != got.ip_ttl) text = {text, $sformatf(" ip_ttl %0d/%0d", want.ip_ttl, got.ip_ttl)};
    if (want.ip_protocol != got.ip_protocol)
      text = {text, $sformatf(" ip_protocol %0d/%0d", want.ip_protocol, got.ip_protocol)};
    if (want.ip_checksum_good != got.ip_checksum_good)
      text = {text, $sformatf(" ip_checksum_good %0d/%0d", want.ip_checksum_good, got.ip_checksum_good)};
    if (want.ip_source != got.ip_source) text = {text, " ip_source ", ip_text(want.ip_source), "/", ip_text(got.ip_source)};
    if (want.ip_destination != got.ip_destination)
      text = {text, " ip_destination ", ip_text(want.ip_destination), "/", ip_text(got.ip_destination)};
    if (want.udp_source_port != got.udp_source_port)
      text = {text, $sformatf(" udp_source_port %0d/%0d", want.udp_source_port, got.udp_source_port)};
    if (want.udp_destination_port != got.udp_destination_port)
      text = {text, $sformatf(" udp_destination_port %0d/%0d", want.udp_destination_port, got.udp_destination_port)};
    if (want.udp_length != got.udp_length) text = {text, $sformatf(" udp_length %0d/%0d", want.udp_length, got.udp_length)};
    if (want.udp_checksum != got.udp_checksum)
      text = {text, $sformatf(" udp_checksum %h/%h", want.udp_checksum, got.udp_checksum)};
    if (want.padding != got.padding) text = {text, $sformatf(" padding %0d/%0d", want.padding, got.padding)};
    if (want.payload_length == got.payload_length && want.payload_length > 0) begin
      for (int k = 0; k < want.payload_length; k++)
        if (expected[want.payload_offset + k] != actual[got.payload_offset + k]) begin
          text = {text, $sformatf(" payload byte %0d %02x/%02x", k, expected[want.payload_offset + k],
                                  actual[got.payload_offset + k])};
          break;
        end
    end
    return text == "" ? " none in the parsed fields" : text;
  endfunction

endpackage
