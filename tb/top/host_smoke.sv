  // HOST SMOKE REQUEST
  // Icarus cannot build the sequences of host_tests.sv, so its four-state run sends this one
  // request at the RGMII pins instead.
  localparam logic [47:0] SMOKE_HOST_MAC = 48'h001B_213A_4C01;
  localparam logic [31:0] SMOKE_HOST_IP = {8'd10, 8'd74, 8'd1, 8'd101};
  localparam logic [15:0] SMOKE_HOST_PORT = 16'd40001;
  localparam logic [15:0] SMOKE_SEQUENCE = 16'h0001;
  localparam int SMOKE_OPERATIONS = 7;
  localparam real SMOKE_LIMIT_NS = 30000.0;

  bit host_mode = 1'b1;
  real host_budget_us = 60.0;
  real soft_reset_ns [$];
  bit host_done = 1'b0;
  real host_done_ns = 0.0;
  bit host_corrupt = 1'b0;
  int smoke_errors = 0;
  int smoke_planted = 0;
  int smoke_planted_fired = 0;

  function automatic bit in_soft_reset(real time_ns);
    return 1'b0;
  endfunction

  function automatic void read_host_options();
    host_corrupt = $test$plusargs("HOST_CORRUPT");
  endfunction

  task automatic host_prepare(int host);
  endtask

  function automatic bit plant(string check);
    return 1'b0;
  endfunction

  function automatic void host_check_failed(string check, string message);
    smoke_errors++;
    if (smoke_errors <= print_limit)
      $display("top_tb: ERROR host %s: %s", check, message);
  endfunction

  function automatic int host_check_errors();
    return smoke_errors;
  endfunction

  function automatic int host_planted();
    return smoke_planted;
  endfunction

  function automatic int planted_fired();
    return smoke_planted_fired;
  endfunction

  // OPERATIONS
  // Operation k with the status and data its result must carry, on the bits of mask
  task automatic smoke_operation(int index, output logic [3:0] opcode, output logic [27:0] address,
                                 output logic [31:0] data, output logic [7:0] status,
                                 output logic [31:0] expected, output logic [31:0] mask);
    opcode = 4'd1;
    data = 32'h0;
    status = 8'd0;
    mask = 32'hFFFF_FFFF;
    case (index)
      0: begin address = 28'h00000; expected = 32'h5A1A_D0F1; end        // identity
      1: begin address = 28'h00001; expected = 32'h0000_0000; end        // build
      2: begin address = 28'h00002; expected = 32'h0000_0007; end        // clock, running and no loss
      3: begin address = 28'h00012; expected = 32'h0000_000A; end        // ht_thr after power-on
      4: begin                                                           // ht_thr, refused while running
        opcode = 4'd2;
        address = 28'h00012;
        data = 32'h0000_000A;
        status = 8'd2;
        expected = 32'h0;
      end
      5: begin address = 28'h00004; expected = 32'h0001_0000; end        // this frame received, none sent
      6: begin address = 28'h00112; expected = 32'h0000_0002; mask = 32'h3; end  // link 18 Locked
      default: begin address = 28'h0; expected = 32'h0; end
    endcase
  endtask

  // FRAMES
  // The request is kept from the destination address to the FCS, the reply as it left the pins
  logic [7:0] smoke_request [$];
  logic [7:0] smoke_reply [$];

  task automatic smoke_put(logic [47:0] value, int bytes);
    for (int index = bytes - 1; index >= 0; index--)
      smoke_request.push_back(value[8 * index +: 8]);
  endtask

  function automatic logic [31:0] smoke_crc(bit reply, int count);
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      data = reply ? smoke_reply[index] : smoke_request[index];
      crc = crc ^ {24'h0, data};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] smoke_ones_sum(bit reply, int first, int count);
    logic [31:0] sum;
    sum = 32'h0;
    for (int index = first; index < first + count; index += 2)
      sum = sum + (reply ? {16'h0, smoke_reply[index], smoke_reply[index + 1]} :
                           {16'h0, smoke_request[index], smoke_request[index + 1]});
    while (sum[31:16] != 0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [47:0] smoke_field(int first, int bytes);
    logic [47:0] value;
    value = 48'h0;
    for (int index = first; index < first + bytes; index++)
      value = {value[39:0], index < smoke_reply.size() ? smoke_reply[index] : 8'hxx};
    return value;
  endfunction

  function automatic string smoke_hex(int first, int bytes);
    string text;
    text = "";
    for (int index = first; index < first + bytes; index++)
      text = {text, $sformatf(" %02h", smoke_field(index, 1))};
    return text;
  endfunction

  task automatic smoke_build_request();
    logic [3:0] opcode;
    logic [27:0] address;
    logic [31:0] data, expected, mask;
    logic [7:0] status;
    logic [15:0] checksum;
    logic [31:0] crc;
    smoke_request.delete();
    smoke_put({40'h02_5A_1A_00_00, 8'h10 + {4'h0, slot_id}}, 6);
    smoke_put(SMOKE_HOST_MAC, 6);
    smoke_put(16'h0800, 2);
    smoke_put({8'h45, 8'h00, 16'(28 + 8 + 8 * SMOKE_OPERATIONS)}, 4);
    smoke_put({16'h0000, 16'h4000}, 4);
    smoke_put({8'd64, 8'd17, 16'h0000}, 4);
    smoke_put(SMOKE_HOST_IP, 4);
    smoke_put({8'd10, 8'd74, 8'd1, 8'd16 + {4'h0, slot_id}}, 4);
    checksum = ~smoke_ones_sum(1'b0, 14, 20);
    smoke_request[24] = checksum[15:8];
    smoke_request[25] = checksum[7:0];
    smoke_put({SMOKE_HOST_PORT, 16'd50000}, 4);
    smoke_put({16'(8 + 8 + 8 * SMOKE_OPERATIONS), 16'h0000}, 4);
    smoke_put({16'h5A1A, SMOKE_SEQUENCE}, 4);
    smoke_put({16'(SMOKE_OPERATIONS), 16'h0000}, 4);
    for (int index = 0; index < SMOKE_OPERATIONS; index++) begin
      smoke_operation(index, opcode, address, data, status, expected, mask);
      smoke_put({opcode, address}, 4);
      smoke_put(data, 4);
    end
    crc = smoke_crc(1'b0, smoke_request.size());
    for (int index = 0; index < 4; index++)
      smoke_request.push_back(crc[8 * index +: 8]);
  endtask

  // RECEIVE PINS
  // Data change halfway between the RXC edges, as from an RGMII-ID PHY. The low nibble goes
  // with the rising edge, and RX_CTL stays high for the whole frame.
  task automatic smoke_send();
    logic [7:0] data;
    for (int index = 0; index < 8 + smoke_request.size(); index++) begin
      data = index < 7 ? 8'h55 : index == 7 ? 8'hD5 : smoke_request[index - 8];
      @(negedge rgmii_rxc);
      #2.0;
      rgmii_rxd = data[3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #2.0;
      rgmii_rxd = data[7:4];
    end
    @(negedge rgmii_rxc);
    #2.0;
    rgmii_rxd = 4'h0;
    rgmii_rx_ctl = 1'b0;
  endtask

  // TRANSMIT PINS
  // Taken 2 ns after each TXC edge, as the PHY does
  int smoke_frames = 0;
  bit smoke_in_frame = 1'b0;
  logic [3:0] smoke_low_nibble;
  logic smoke_enable = 1'b0;

  always @(posedge rgmii_txc) begin
    #2.0;
    smoke_low_nibble = rgmii_txd;
    smoke_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (smoke_enable === 1'b1) begin
      if (!smoke_in_frame)
        smoke_reply.delete();
      smoke_in_frame = 1'b1;
      smoke_reply.push_back({rgmii_txd, smoke_low_nibble});
      if (rgmii_tx_ctl !== 1'b1)
        host_check_failed("frame", $sformatf("TX_ER or an unknown TX_CTL in byte %0d", smoke_reply.size()));
    end else if (smoke_in_frame) begin
      smoke_in_frame = 1'b0;
      smoke_frames++;
    end
  end

  // REPLY
  task automatic smoke_check_reply();
    logic [3:0] opcode;
    logic [27:0] address;
    logic [31:0] data, expected, mask, result;
    logic [7:0] status;
    int frame_bytes;
    int at;
    for (int index = 0; index < 8; index++)
      if (index >= smoke_reply.size() || smoke_reply[index] !== (index < 7 ? 8'h55 : 8'hD5)) begin
        host_check_failed("frame", $sformatf("preamble byte %0d is %02h", index, smoke_field(index, 1)));
        return;
      end
    for (int index = 0; index < 8; index++)
      void'(smoke_reply.pop_front());
    frame_bytes = 14 + 28 + 8 + 8 * SMOKE_OPERATIONS + 4;
    if (smoke_reply.size() != frame_bytes) begin
      host_check_failed("frame", $sformatf("reply of %0d bytes, %0d expected", smoke_reply.size(), frame_bytes));
      return;
    end
    if (smoke_crc(1'b1, frame_bytes - 4) !== {smoke_reply[frame_bytes - 1], smoke_reply[frame_bytes - 2],
                                               smoke_reply[frame_bytes - 3], smoke_reply[frame_bytes - 4]})
      host_check_failed("frame", "bad FCS");
    if (smoke_field(0, 6) !== SMOKE_HOST_MAC || smoke_field(6, 6) !== {40'h02_5A_1A_00_00, 8'h10 + {4'h0, slot_id}} ||
        smoke_field(12, 2) !== 48'h0800)
      host_check_failed("frame", $sformatf("Ethernet header %012h %012h %04h", smoke_field(0, 6), smoke_field(6, 6),
                                           smoke_field(12, 2)));
    if (smoke_field(14, 2) !== 48'h4500 || smoke_field(16, 2) !== 48'(28 + 8 + 8 * SMOKE_OPERATIONS) ||
        smoke_field(23, 1) !== 48'd17 || smoke_ones_sum(1'b1, 14, 20) !== 16'hFFFF ||
        smoke_field(26, 4) !== {8'd10, 8'd74, 8'd1, 8'd16 + {4'h0, slot_id}} || smoke_field(30, 4) !== SMOKE_HOST_IP)
      host_check_failed("frame", {"IPv4 header", smoke_hex(14, 20)});
    if (smoke_field(34, 2) !== 48'd50000 || smoke_field(36, 2) !== 48'(SMOKE_HOST_PORT) ||
        smoke_field(38, 2) !== 48'(8 + 8 + 8 * SMOKE_OPERATIONS))
      host_check_failed("frame", {"UDP header", smoke_hex(34, 8)});
    if (smoke_field(42, 4) !== {16'h5A1A, SMOKE_SEQUENCE} || smoke_field(46, 4) !== {16'(SMOKE_OPERATIONS), 16'h0})
      host_check_failed("reply", {"reply header", smoke_hex(42, 8)});

    for (int index = 0; index < SMOKE_OPERATIONS; index++) begin
      smoke_operation(index, opcode, address, data, status, expected, mask);
      // +HOST_CORRUPT makes the expected identity wrong, and the reply check must then fail
      if (index == 0 && host_corrupt) begin
        expected = expected ^ 32'h1;
        smoke_planted++;
        $display("top_tb: NOTE expected identity made wrong on purpose");
      end
      at = 50 + 8 * index;
      result = smoke_field(at + 4, 4);
      if (smoke_field(at, 4) !== {status, 24'h0} || (result & mask) !== (expected & mask)) begin
        host_check_failed("reply", $sformatf("operation %0d at %05h: status %0d data %08h, expected status %0d data %08h on %08h",
                                             index, address, smoke_field(at, 1), result, status, expected, mask));
        if (index == 0 && host_corrupt)
          smoke_planted_fired++;
      end
    end
  endtask

  // The request leaves once eight compared events have left, so that the trigger outputs are
  // compared before and while it is served. The sequence starts with the streams, which begin
  // about the start margin later.
  task automatic run_host_sequence();
    real sent_ns;
    int row;
    row = 0;
    while (row < rows - 1 && row_care[row] == 0)
      row++;
    row = row + 8 < rows ? row + 8 : rows - 1;
    #(start_margin_ns + row_start_bit[row] * BIT_NS);
    smoke_build_request();
    sent_ns = $realtime;
    smoke_send();
    while (smoke_frames == 0 && $realtime < sent_ns + SMOKE_LIMIT_NS)
      #100.0;
    if (smoke_frames == 0)
      host_check_failed("reply", $sformatf("no reply within %0.0f ns of the request", SMOKE_LIMIT_NS));
    else begin
      $display("top_tb: host: reply %0.3f ns after the request", $realtime - sent_ns);
      smoke_check_reply();
    end
    host_done = 1'b1;
    host_done_ns = $realtime;
  endtask

  function automatic void judge_arrivals();
    if (smoke_frames > 1)
      host_check_failed("frame", $sformatf("%0d frames from the card, one expected", smoke_frames));
  endfunction

  function automatic void report_host_checks();
    $display("top_tb: host smoke request: %0d errors, %0d frames from the card", smoke_errors, smoke_frames);
    if (host_corrupt)
      $display("top_tb: host: %0d of %0d planted checks fired", smoke_planted_fired, smoke_planted);
  endfunction
