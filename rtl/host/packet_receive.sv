// ARP, IPv4 and UDP header checks of received frames, and the request payload.
module packet_receive (
  input  logic        clock,
  input  logic        reset,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // from mac_receive
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [10:0] byte_index,
  input  logic [10:0] frame_length,
  input  logic        frame_good,

  // UDP payload, to the request buffer
  output logic        payload_start,      // one cycle, before the payload of a frame
  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic        request,            // one cycle, a good request ended
  output logic [10:0] request_length,
  input  logic        accepted,

  // source of the last request delivered
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,

  // ARP request to answer
  output logic        arp_request,        // one cycle
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic [15:0] ignored_frames
);

  localparam logic [15:0] REQUEST_PORT = 16'd50000;

  // EXPECTED BYTES
  // Each returns {mask, value} for a header byte. A byte is checked where
  // its mask is set.
  function automatic logic [15:0] arp_expected(input logic [5:0] offset, input logic [31:0] ip);
    unique case (offset)
      6'd12:   arp_expected = {8'hFF, 8'h08};
      6'd13:   arp_expected = {8'hFF, 8'h06};
      6'd14:   arp_expected = {8'hFF, 8'h00};
      6'd15:   arp_expected = {8'hFF, 8'h01};
      6'd16:   arp_expected = {8'hFF, 8'h08};
      6'd17:   arp_expected = {8'hFF, 8'h00};
      6'd18:   arp_expected = {8'hFF, 8'h06};
      6'd19:   arp_expected = {8'hFF, 8'h04};
      6'd20:   arp_expected = {8'hFF, 8'h00};
      6'd21:   arp_expected = {8'hFF, 8'h01};
      6'd38:   arp_expected = {8'hFF, ip[31:24]};
      6'd39:   arp_expected = {8'hFF, ip[23:16]};
      6'd40:   arp_expected = {8'hFF, ip[15:8]};
      6'd41:   arp_expected = {8'hFF, ip[7:0]};
      default: arp_expected = '0;
    endcase
  endfunction

  // Byte 20 checks MF and the high offset bits only, so DF may be set.
  function automatic logic [15:0] ip_expected(input logic [5:0] offset, input logic [31:0] ip);
    unique case (offset)
      6'd12:   ip_expected = {8'hFF, 8'h08};
      6'd13:   ip_expected = {8'hFF, 8'h00};
      6'd14:   ip_expected = {8'hFF, 8'h45};
      6'd20:   ip_expected = {8'h3F, 8'h00};
      6'd21:   ip_expected = {8'hFF, 8'h00};
      6'd23:   ip_expected = {8'hFF, 8'd17};
      6'd30:   ip_expected = {8'hFF, ip[31:24]};
      6'd31:   ip_expected = {8'hFF, ip[23:16]};
      6'd32:   ip_expected = {8'hFF, ip[15:8]};
      6'd33:   ip_expected = {8'hFF, ip[7:0]};
      6'd36:   ip_expected = {8'hFF, REQUEST_PORT[15:8]};
      6'd37:   ip_expected = {8'hFF, REQUEST_PORT[7:0]};
      default: ip_expected = '0;
    endcase
  endfunction

  function automatic logic [7:0] mac_byte(input logic [2:0] offset, input logic [47:0] mac);
    unique case (offset)
      3'd0:    mac_byte = mac[47:40];
      3'd1:    mac_byte = mac[39:32];
      3'd2:    mac_byte = mac[31:24];
      3'd3:    mac_byte = mac[23:16];
      3'd4:    mac_byte = mac[15:8];
      default: mac_byte = mac[7:0];
    endcase
  endfunction

  // DECODE STAGE
  // The position decodes and expected bytes are registered with the byte,
  // so the checks below see flags only.
  logic [5:0]  position;
  logic        in_header;                 // index below 64
  logic        started;
  logic        valid;
  logic [7:0]  data;
  logic [15:0] arp_check;
  logic [15:0] ip_check;
  logic [7:0]  own_byte;
  logic        at_destination;
  logic        at_source;
  logic        at_arp_sender;
  logic        at_ip_source;
  logic        at_arp_source;
  logic        at_port;
  logic        at_total_length;
  logic        at_udp_length_high;
  logic        at_udp_length_low;
  logic        at_header_end;
  logic        at_checksum;
  logic        odd;

  assign position  = byte_index[5:0];
  assign in_header = byte_index[10:6] == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      started <= 1'b0;
      valid   <= 1'b0;
    end else begin
      started <= frame_start;
      valid   <= byte_valid;
    end
  end

  always_ff @(posedge clock) begin
    data               <= byte_data;
    arp_check          <= in_header ? arp_expected(position, own_ip) : '0;
    ip_check           <= in_header ? ip_expected(position, own_ip) : '0;
    own_byte           <= mac_byte(position[2:0], own_mac);
    at_destination     <= in_header && position < 6'd6;
    at_source          <= in_header && position >= 6'd6 && position <= 6'd11;
    at_arp_sender      <= in_header && position >= 6'd22 && position <= 6'd27;
    at_ip_source       <= in_header && position >= 6'd26 && position <= 6'd29;
    at_arp_source      <= in_header && position >= 6'd28 && position <= 6'd31;
    at_port            <= in_header && (position == 6'd34 || position == 6'd35);
    at_total_length    <= in_header && (position == 6'd16 || position == 6'd17);
    at_udp_length_high <= in_header && position == 6'd38;
    at_udp_length_low  <= in_header && position == 6'd39;
    at_header_end      <= in_header && position == 6'd41;
    at_checksum        <= in_header && position >= 6'd14 && position <= 6'd33;
    odd                <= position[0];
  end

  // HEADER CHECKS
  logic        to_card;
  logic        broadcast;
  logic        arp_match;
  logic        ip_match;
  logic        past_header;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [10:0] payload_left;
  logic [10:0] payload_length;
  logic [15:0] checksum;
  logic        checksum_carry;
  logic [15:0] checksum_operand;

  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;

  // request_length holds until the next frame reaches its UDP header, long
  // after the request pulse.
  assign payload_length = 11'({udp_length[15:8], data} - 16'd8);

  always_ff @(posedge clock) begin
    if (started) begin
      to_card      <= 1'b1;
      broadcast    <= 1'b1;
      arp_match    <= 1'b1;
      ip_match     <= 1'b1;
      past_header  <= 1'b0;
      payload_left <= '0;
    end else if (valid) begin
      if (at_destination) begin
        if (data != own_byte) to_card <= 1'b0;
        if (data != 8'hFF) broadcast <= 1'b0;
      end
      if (((data ^ arp_check[7:0]) & arp_check[15:8]) != '0) arp_match <= 1'b0;
      if (((data ^ ip_check[7:0]) & ip_check[15:8]) != '0) ip_match <= 1'b0;

      // Ethernet source, then the ARP sender over it
      if (at_source || (arp_match && at_arp_sender)) source_mac <= {source_mac[39:0], data};
      if (arp_match ? at_arp_source : at_ip_source) source_ip <= {source_ip[23:0], data};
      if (at_port) source_port <= {source_port[7:0], data};

      if (at_total_length) total_length <= {total_length[7:0], data};
      if (at_udp_length_high) udp_length[15:8] <= data;
      if (at_udp_length_low) begin
        udp_length[7:0] <= data;
        payload_left    <= payload_length;
        request_length  <= payload_length;
      end
      if (at_header_end) past_header <= 1'b1;
      if (past_header && payload_left != '0) payload_left <= payload_left - 11'd1;
    end
  end

  // The checksum adds one registered operand a cycle, zero between header
  // bytes, and its end-around carry settles long before the frame ends.
  always_ff @(posedge clock) begin
    checksum_operand <= !(valid && at_checksum) ? 16'h0 : odd ? {8'h00, data} : {data, 8'h00};
    if (started) {checksum_carry, checksum} <= '0;
    else         {checksum_carry, checksum} <= {1'b0, checksum} + {1'b0, checksum_operand} + {16'h0, checksum_carry};
  end

  // PAYLOAD
  // payload_start follows frame_start through both stages, so a request
  // pulse never comes after the next frame's payload_start.
  always_ff @(posedge clock) begin
    if (reset) begin
      payload_start <= 1'b0;
      payload_valid <= 1'b0;
    end else begin
      payload_start <= started;
      payload_valid <= valid && past_header && ip_match && payload_left != '0;
    end
  end

  always_ff @(posedge clock) payload_data <= data;

  // LENGTHS
  // The frame must hold the IP packet exactly, or pad it to the minimum
  // frame. These compare continuously and settle before the frame ends.
  logic [16:0] frame_for_packet;           // total_length plus header and FCS
  logic        short_packet;
  logic        length_match;
  logic        udp_match;
  logic        checksum_good;

  always_ff @(posedge clock) begin
    frame_for_packet <= 17'(total_length) + 17'd18;
    short_packet     <= total_length < 16'd46;
    length_match     <= short_packet ? frame_length == 11'd64 : 17'(frame_length) == frame_for_packet;
    udp_match        <= 17'(udp_length) + 17'd20 == 17'(total_length) && udp_length > 16'd8;
    checksum_good    <= checksum == 16'hFFFF;
  end

  // DECISION
  logic ended;
  logic station;
  logic arp_good;
  logic request_good;

  assign station      = to_card || broadcast;
  assign arp_good     = station && arp_match;
  assign request_good = station && ip_match && checksum_good && length_match && udp_match;

  initial ignored_frames = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      ended       <= 1'b0;
      request     <= 1'b0;
      arp_request <= 1'b0;
    end else begin
      ended       <= frame_good;
      request     <= ended && request_good;
      arp_request <= ended && arp_good;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset && ended && !arp_good && !request_good) ignored_frames <= ignored_frames + 16'd1;
    if (ended && arp_good) begin
      arp_mac <= source_mac;
      arp_ip  <= source_ip;
    end
    if (accepted) begin
      request_mac  <= source_mac;
      request_ip   <= source_ip;
      request_port <= source_port;
    end
  end

endmodule
