// Reply frames built on the fly: ARP and UDP headers, payload, padding and FCS.
module mac_transmit (
  input  logic        clock,
  input  logic        reset,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // ARP reply to send
  input  logic        arp_request,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // UDP reply, to the source of the last request delivered
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic        reply_start,
  input  logic [15:0] reply_length,
  input  logic [7:0]  reply_data,
  output logic        reply_read,
  output logic        reply_done,
  output logic        reply_waiting,      // reply_start seen, frame not started

  output logic        transmit_enable,
  output logic [7:0]  transmit_data,
  output logic [15:0] frames_transmitted
);

  localparam logic [15:0] REQUEST_PORT = 16'd50000;
  localparam logic [15:0] IP_FIXED_SUM = 16'hC511;   // 0x4500 + 0x4000 + 0x4011
  localparam int HEADER_BYTES = 42;
  localparam int MINIMUM_DATA = 60;
  localparam int GAP_BYTES = 12;

  localparam int PREAMBLE_BYTES = 8;
  localparam int HEADER_END = PREAMBLE_BYTES + HEADER_BYTES - 1;
  localparam int MINIMUM_END = PREAMBLE_BYTES + MINIMUM_DATA - 1;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FRAME = 2'd1;
  localparam logic [1:0] FCS = 2'd2;
  localparam logic [1:0] GAP = 2'd3;

  // REPLY REQUESTS
  // A UDP reply waiting at the end of a frame goes out before a held ARP
  // reply. The frame copies its destination when it starts, so a newer ARP
  // request may replace the held one at any time.
  logic [1:0]  state;
  logic [6:0]  position;                  // wraps after the padding
  logic        frame_udp;
  logic        udp_busy;                  // from the frame start to reply_done
  logic        arp_pending;
  logic [15:0] length;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_port;
  logic        start_udp;                 // one cycle, in IDLE
  logic        start_arp;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_udp     <= 1'b0;
      start_arp     <= 1'b0;
      reply_waiting <= 1'b0;
      udp_busy      <= 1'b0;
      arp_pending   <= 1'b0;
    end else begin
      start_udp <= state == IDLE && !start_udp && !start_arp && reply_waiting;
      start_arp <= state == IDLE && !start_udp && !start_arp && !reply_waiting && arp_pending;

      if (reply_start && !reply_waiting && !udp_busy) begin
        reply_waiting <= 1'b1;
        length        <= reply_length;
      end
      if (start_udp) begin
        reply_waiting <= 1'b0;
        udp_busy      <= 1'b1;
      end
      if (reply_done) udp_busy <= 1'b0;

      if (arp_request)    arp_pending <= 1'b1;
      else if (start_arp) arp_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    total_length <= length + 16'd28;
    udp_length   <= length + 16'd8;
    if (start_udp) begin
      frame_udp  <= 1'b1;
      frame_mac  <= request_mac;
      frame_ip   <= request_ip;
      frame_port <= request_port;
    end else if (start_arp) begin
      frame_udp  <= 1'b0;
      frame_mac  <= arp_mac;
      frame_ip   <= arp_ip;
    end
  end

  // IP HEADER CHECKSUM
  // Summed during the preamble, one word a cycle, then two cycles for the
  // end-around carry.
  logic        in_preamble;
  logic [15:0] checksum;
  logic        checksum_carry;
  logic [15:0] checksum_operand;

  always_comb begin
    unique case (position[2:0])
      3'd0:    checksum_operand = IP_FIXED_SUM;
      3'd1:    checksum_operand = own_ip[31:16];
      3'd2:    checksum_operand = own_ip[15:0];
      3'd3:    checksum_operand = total_length;
      3'd4:    checksum_operand = frame_ip[31:16];
      3'd5:    checksum_operand = frame_ip[15:0];
      default: checksum_operand = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (state == IDLE) {checksum_carry, checksum} <= '0;
    else if (in_preamble)
      {checksum_carry, checksum} <= {1'b0, checksum} + {1'b0, checksum_operand} + {16'h0, checksum_carry};
  end

  // HEADERS
  // A table of the position gives each preamble and header byte as a
  // constant or as one byte of a field. The fields of 16 bits share one
  // source.
  localparam logic [2:0] CONSTANT = 3'd0;
  localparam logic [2:0] FRAME_MAC = 3'd1;
  localparam logic [2:0] FRAME_IP = 3'd2;
  localparam logic [2:0] OWN_MAC = 3'd3;
  localparam logic [2:0] OWN_IP = 3'd4;
  localparam logic [2:0] WORDS = 3'd5;       // total length, checksum, port, UDP length

  function automatic logic [13:0] header_source(input int offset, input logic udp);
    logic [2:0] kind = CONSTANT;
    logic [2:0] field_byte = 3'(offset);
    logic [7:0] value = 8'h00;
    if (offset < 6) kind = FRAME_MAC;
    else if (offset < 12) begin
      kind       = OWN_MAC;
      field_byte = 3'(offset - 6);
    end else if (offset == 12) value = 8'h08;
    else if (offset == 13) value = udp ? 8'h00 : 8'h06;
    else if (udp) begin
      unique case (offset)
        14:             value = 8'h45;
        16, 17:         begin kind = WORDS; field_byte = 3'(offset - 16); end
        20, 22:         value = 8'h40;
        23:             value = 8'd17;
        24, 25:         begin kind = WORDS; field_byte = 3'(offset - 22); end
        26, 27, 28, 29: begin kind = OWN_IP; field_byte = 3'(offset - 26); end
        30, 31, 32, 33: begin kind = FRAME_IP; field_byte = 3'(offset - 30); end
        34:             value = REQUEST_PORT[15:8];
        35:             value = REQUEST_PORT[7:0];
        36, 37, 38, 39: begin kind = WORDS; field_byte = 3'(offset - 32); end
        default: ;
      endcase
    end else begin
      unique case (offset)
        15:             value = 8'h01;
        16:             value = 8'h08;
        18:             value = 8'h06;
        19:             value = 8'h04;
        21:             value = 8'h02;
        22, 23, 24, 25, 26, 27: begin kind = OWN_MAC; field_byte = 3'(offset - 22); end
        28, 29, 30, 31: begin kind = OWN_IP; field_byte = 3'(offset - 28); end
        32, 33, 34, 35, 36, 37: begin kind = FRAME_MAC; field_byte = 3'(offset - 32); end
        38, 39, 40, 41: begin kind = FRAME_IP; field_byte = 3'(offset - 38); end
        default: ;
      endcase
    end
    header_source = {kind, field_byte, value};
  endfunction

  // The tables are constants whose entry p holds position p + 1, so the
  // lookup is registered one byte ahead. While idle the position stays at
  // all ones, which selects position 0. Both tables form one constant
  // indexed by frame_udp, because yosys keeps the lookup register behind a
  // single table, while with a multiplexer behind two it moved the position
  // register in front of them and put the incrementer on the lookup path.
  typedef logic [63:0][13:0] header_table_t;

  function automatic header_table_t ahead_table(input logic udp);
    for (int p = 0; p < 64; p++) begin
      int next = (p + 1) % 64;
      if (next < PREAMBLE_BYTES - 1)    ahead_table[p] = {CONSTANT, 3'd0, 8'h55};
      else if (next < PREAMBLE_BYTES)   ahead_table[p] = {CONSTANT, 3'd0, 8'hD5};
      else if (next <= HEADER_END)      ahead_table[p] = header_source(next - PREAMBLE_BYTES, udp);
      else                              ahead_table[p] = '0;
    end
  endfunction

  localparam header_table_t [1:0] HEADER_AHEAD = {ahead_table(1'b1), ahead_table(1'b0)};

  logic [2:0]      source;
  logic [2:0]      source_index;
  logic [7:0]      source_value;
  logic [5:0][7:0] frame_mac_bytes;
  logic [3:0][7:0] frame_ip_bytes;
  logic [5:0][7:0] own_mac_bytes;
  logic [3:0][7:0] own_ip_bytes;
  logic [7:0][7:0] word_bytes;
  logic [7:0]      header_byte;

  always_ff @(posedge clock)
    {source, source_index, source_value} <= HEADER_AHEAD[frame_udp][position[5:0]];

  // byte 0 of each field is sent first
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      frame_mac_bytes[i] = frame_mac[8 * (5 - i) +: 8];
      own_mac_bytes[i]   = own_mac[8 * (5 - i) +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      frame_ip_bytes[i] = frame_ip[8 * (3 - i) +: 8];
      own_ip_bytes[i]   = own_ip[8 * (3 - i) +: 8];
    end
    word_bytes = {udp_length[7:0], udp_length[15:8], frame_port[7:0], frame_port[15:8],
                  ~checksum[7:0], ~checksum[15:8], total_length[7:0], total_length[15:8]};

    unique case (source)
      FRAME_MAC: header_byte = frame_mac_bytes[source_index];
      FRAME_IP:  header_byte = frame_ip_bytes[source_index[1:0]];
      OWN_MAC:   header_byte = own_mac_bytes[source_index];
      OWN_IP:    header_byte = own_ip_bytes[source_index[1:0]];
      WORDS:     header_byte = word_bytes[source_index];
      default:   header_byte = source_value;
    endcase
  end

  // FRAME SEQUENCE
  // Stage A picks each byte. reply_read is high in the cycle a payload byte
  // enters it. The position counts preamble, headers, payload and padding,
  // and step counts the FCS and the gap.
  logic        in_header;                 // preamble and headers
  logic        past_minimum;              // position beyond the last padding byte
  logic [10:0] payload_left;
  logic        payload_last;              // payload_left is 1
  logic        data_last;
  logic [3:0]  step;
  logic        send;                      // stage A
  logic        send_data;
  logic        send_fcs;
  logic        send_last;
  logic [7:0]  send_byte;

  assign data_last = !in_header && past_minimum && (!reply_read || payload_last);

  // Outside a frame the position is held at all ones, and a start simply
  // increments it to zero. Its input is then the incrementer alone, which
  // keeps the header table lookup short.
  always_ff @(posedge clock) begin
    if (reset || (state != FRAME && !start_udp && !start_arp)) position <= '1;
    else                                                       position <= position + 7'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state       <= IDLE;
      in_preamble <= 1'b0;
      in_header   <= 1'b0;
      reply_read  <= 1'b0;
      send        <= 1'b0;
      send_data   <= 1'b0;
      send_fcs    <= 1'b0;
      send_last   <= 1'b0;
      send_byte   <= '0;
    end else begin
      send      <= 1'b0;
      send_data <= 1'b0;
      send_fcs  <= 1'b0;
      send_last <= 1'b0;
      step      <= step + 4'd1;

      unique case (state)
        IDLE: begin
          if (start_udp || start_arp) begin
            state        <= FRAME;
            in_preamble  <= 1'b1;
            in_header    <= 1'b1;
            past_minimum <= 1'b0;
          end
        end

        // A position seen again after the counter wraps changes nothing,
        // because the flags it sets or clears already hold that value.
        FRAME: begin
          send      <= 1'b1;
          send_data <= !in_preamble;
          send_byte <= in_header ? header_byte : reply_read ? reply_data : 8'h00;
          if (position == 7'(PREAMBLE_BYTES - 1)) in_preamble <= 1'b0;
          if (position == 7'(MINIMUM_END - 1)) past_minimum <= 1'b1;
          if (in_header && position == 7'(HEADER_END)) begin
            in_header    <= 1'b0;
            reply_read   <= frame_udp && length[10:0] != '0;
            payload_left <= length[10:0];
            payload_last <= length[10:0] == 11'd1;
          end
          if (reply_read) begin
            payload_left <= payload_left - 11'd1;
            payload_last <= payload_left == 11'd2;
            if (payload_last) reply_read <= 1'b0;
          end
          if (data_last) begin
            state <= FCS;
            step  <= '0;
          end
        end

        FCS: begin
          send     <= 1'b1;
          send_fcs <= 1'b1;
          if (step == 4'd3) begin
            send_last <= 1'b1;
            state     <= GAP;
            step      <= '0;
          end
        end

        GAP: if (step == 4'(GAP_BYTES - 1)) state <= IDLE;
      endcase
    end
  end

  // CRC AND OUTPUT
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_byte crc_update (.crc(crc), .data(send_byte), .next(crc_next));

  always_ff @(posedge clock) begin
    if (send_data)     crc <= crc_next;
    else if (send_fcs) crc <= {8'hFF, crc[31:8]};
    else               crc <= '1;
    if (reset) transmit_data <= '0;
    else       transmit_data <= send_fcs ? ~crc[7:0] : send_byte;
  end

  initial frames_transmitted = '0;

  // TX_EN and TXD are low from the configuration on, because the output
  // cells sample them at the first clock edge, before the reset has acted.
  initial begin
    transmit_enable = 1'b0;
    transmit_data   = '0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      transmit_enable <= 1'b0;
      reply_done      <= 1'b0;
    end else begin
      transmit_enable <= send;
      reply_done      <= send_last && frame_udp;
      if (send_last) frames_transmitted <= frames_transmitted + 16'd1;
    end
  end

endmodule
