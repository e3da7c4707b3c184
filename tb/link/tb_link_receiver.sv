// Link receiver driven at bit level through DELAYF and IDDRX2F.
`timescale 1ns/1ps

module tb_link_receiver;
  import salado_pkg::*;

  localparam real BIT_NS = 2.083;             // the simulator's 1 ps step makes 25 / 12 ns exactly this
  localparam int FRAMES = 260;
  localparam int GRID_TARGET = 8;             // header position the bench grid is set to, bits

  // OPTIONS
  real phase_ns = 0.7;                        // data edge after the ECLK edge
  int  corrupt = 0;                           // 1: one expectation is made wrong on purpose
  int  plant_tap = 0;                         // 1: the expected tap is one scan step too high
  int  plant_round = 0;                       // 1: a centre between two taps is expected rounded up
  int  errors = 0;

  initial begin
    void'($value$plusargs("PHASE_NS=%f", phase_ns));
    void'($value$plusargs("CORRUPT=%d", corrupt));
    void'($value$plusargs("PLANT_TAP=%d", plant_tap));
    void'($value$plusargs("PLANT_ROUND=%d", plant_round));
  end

  // CLOCKS
  logic eclk = 1'b0;
  logic sclk;
  logic io_reset = 1'b1;

  initial forever #(BIT_NS) eclk = ~eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(io_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // FRAMES AND FAULTS
  typedef enum int {CLEAN, CRC, IDLE, SLIP} fault_t;

  fault_t fault [FRAMES];
  logic [11:0] words [FRAMES][16];
  real frame_time [FRAMES];

  function automatic logic [11:0] crc_of(input logic [11:0] frame_words [16]);
    logic [11:0] register = CRC_INITIAL;
    for (int w = 0; w < 13; w++)
      for (int b = 11; b >= 0; b--)
        register = {register[10:0], 1'b0} ^ ((register[11] ^ frame_words[w][b]) ? CRC_POLYNOMIAL : 12'h000);
    return register;
  endfunction

  initial begin
    int unsigned state = 32'h1234_5678;
    for (int k = 0; k < FRAMES; k++) begin
      fault[k] = CLEAN;
      frame_time[k] = 0.0;
      words[k][0] = 12'(k + 12'h0A5);
      for (int w = 1; w <= 12; w++) begin
        state = state * 1103515245 + 12345;
        words[k][w] = (state[20:16] == 5'd0) ? 12'hFFF : {2'b00, state[25:16]};
      end
      words[k][13] = crc_of(words[k]);
      words[k][14] = IDLE_WORD_0;
      words[k][15] = IDLE_WORD_1;
    end
  end

  // Faults are placed relative to the first Locked frame.
  int first_locked = -1;

  task automatic place_faults(input int base);
    fault[base + 5]  = CRC;                   // CRC only, lock kept
    fault[base + 22] = CRC;                   // three in sixteen, lock kept
    fault[base + 25] = CRC;
    fault[base + 28] = CRC;
    fault[base + 50] = CRC;                   // the fourth in sixteen starts Search
    fault[base + 54] = CRC;
    fault[base + 58] = CRC;
    fault[base + 62] = CRC;
    fault[base + 100] = SLIP;                 // one repeated bit at word 2
    fault[base + 140] = IDLE;                 // idle words only
  endtask

  // BIT STREAM
  logic pad = 1'b0;
  int   next_frame = 0;
  logic queue [$];

  task automatic append_frame(input int k);
    logic [191:0] bits;
    logic [11:0] frame_words [16];
    frame_words = words[k];
    if (fault[k] == CRC)  frame_words[5] ^= 12'h010;
    if (fault[k] == IDLE) frame_words[14] ^= 12'h001;
    for (int w = 0; w < 16; w++) bits[191 - 12 * w -: 12] = frame_words[w];
    for (int b = 191; b >= 0; b--) begin
      queue.push_back(bits[b]);
      if (fault[k] == SLIP && b == 191 - 24) queue.push_back(bits[b]);
    end
  endtask

  int bit_count = 0;
  int frame_first_bit [FRAMES];

  // A zero delay is left out, since Verilator then woke the DELAYF model
  // late for some edges.
  always @(eclk) begin
    if (phase_ns > 0.0) #(phase_ns);
    if (queue.size() < 400 && next_frame < FRAMES) begin
      frame_first_bit[next_frame] = bit_count + queue.size();
      append_frame(next_frame);
      next_frame++;
    end
    pad = queue.size() > 0 ? queue.pop_front() : 1'b0;
    for (int k = 0; k < next_frame; k++)
      if (frame_first_bit[k] == bit_count) frame_time[k] = $realtime;
    bit_count++;
  end

  // DEVICE UNDER TEST
  logic        reset = 1'b1;
  logic        load_n, move, direction, limit;
  logic [3:0]  data;
  logic [5:0]  grid_cycle = '0;
  logic [7:0]  grid_index = '0;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [35:0] write_data;
  logic [1:0]  state;
  logic [6:0]  tap;
  logic [1:0]  skip;
  logic        locked, header_strobe, window_miss;
  logic signed [8:0] header_position;
  logic [1:0]  header_skip;
  logic [2:0]  count_toggle;                // CRC failure, realignment, window error

  link_rx #(.DELAY_VALUE(64)) receiver_io (
    .pad(pad), .eclk(eclk), .sclk(sclk), .reset(io_reset),
    .delay_load_n(load_n), .delay_move(move), .delay_direction(direction),
    .delay_limit(limit), .data(data)
  );

  link_receiver dut (
    .clock(sclk), .reset(reset), .data(data),
    .delay_load_n(load_n), .delay_move(move), .delay_direction(direction),
    .grid_cycle(grid_cycle), .grid_bit(2'b00), .grid_index(grid_index), .realign(1'b0),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .state(state), .tap(tap), .skip(skip), .locked(locked),
    .header_strobe(header_strobe), .header_position(header_position), .header_skip(header_skip),
    .window_miss(window_miss),
    .count_toggle(count_toggle)
  );

  // BENCH GRID
  // Free-running until the first Locked header, then moved once so that
  // the header sits GRID_TARGET bits after the boundary.
  logic grid_set = 1'b0;
  int   expected_position = 0;

  always @(posedge sclk) begin
    if (header_strobe && !grid_set) begin
      automatic int shift = (int'(header_position) - GRID_TARGET) / 4;
      automatic int cycle = (int'(grid_cycle) - shift + 48 * 4) % 48;
      expected_position = int'(header_position) - 4 * shift;
      grid_cycle <= 6'(cycle == 47 ? 0 : cycle + 1);
      if (cycle == 47) grid_index <= grid_index + 8'd1;
      grid_set <= 1'b1;
    end else begin
      grid_cycle <= grid_cycle == 6'd47 ? 6'd0 : grid_cycle + 6'd1;
      if (grid_cycle == 6'd47) grid_index <= grid_index + 8'd1;
    end
  end

  // CHECKS
  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // EYE CHOICE
  // Scan step t samples at tap 9t, and with a clean stream every step finds
  // the idle words at the bit offset of the bit it samples. A sample within a
  // few picoseconds of a bit edge may take either bit, so both are allowed.
  // A centre that falls between two taps is rounded down.
  localparam real TAP_NS = 0.025;
  localparam real EDGE_NS = 0.005;

  // run through tap 64, else the one whose nearer end is closest, the lower on a tie
  function automatic int chosen_sum(input int bit_at [15]);
    int best_sum = -1;
    int best_distance = 1000;
    int first = 0;
    for (int step = 1; step <= 15; step++)
      if (step == 15 || bit_at[step] != bit_at[step - 1]) begin
        automatic int last = step - 1;
        automatic int distance = first <= 7 && last >= 8 ? 0 : last <= 7 ? 64 - 9 * last : 9 * first - 64;
        if (distance < best_distance) begin
          best_distance = distance;
          best_sum = first + last;
        end
        first = step;
      end
    return best_sum;
  endfunction

  function automatic logic [127:0] allowed_taps(input real phase);
    int bit_at [15];
    int other [15];
    int unsure [$];
    int centre;
    logic [127:0] taps = '0;
    for (int step = 0; step < 15; step++) begin
      automatic real arrival = phase + TAP_NS * 9 * step;
      automatic real into = arrival - BIT_NS * $floor(arrival / BIT_NS);
      bit_at[step] = int'($floor(arrival / BIT_NS));
      other[step] = bit_at[step];
      if (into < EDGE_NS) other[step] = bit_at[step] - 1;
      if (BIT_NS - into < EDGE_NS) other[step] = bit_at[step] + 1;
      if (other[step] != bit_at[step]) unsure.push_back(step);
    end
    for (int choice = 0; choice < (1 << unsure.size()); choice++) begin
      automatic int bits [15] = bit_at;
      automatic int sum;
      foreach (unsure[i])
        if (choice[i]) bits[unsure[i]] = other[unsure[i]];
      sum = chosen_sum(bits);
      centre = (9 * sum + (plant_round != 0 ? 1 : 0)) / 2;
      if (centre < 23) centre = 23;
      if (centre > 105) centre = 105;
      taps[centre] = 1'b1;
    end
    return plant_tap != 0 ? taps << 9 : taps;
  endfunction

  function automatic string tap_list(input logic [127:0] taps);
    string text = "";
    for (int t = 0; t < 128; t++)
      if (taps[t]) text = {text, text == "" ? "" : " ", $sformatf("%0d", t)};
    return text;
  endfunction

  // state changes and the alignment length
  logic [1:0] state_previous = 2'd0;
  int         cycle = 0;
  int         search_end_cycle = -1;
  real        search_end_time = 0.0;
  int         alignments = 0;
  int         expected_first [$];             // first Locked frame after each Search
  int         first_relock [$];
  logic       awaiting_first = 1'b0;

  always @(posedge sclk) begin
    cycle++;
    if (!reset && state != state_previous) begin
      if (state_previous == 2'd0 && state == 2'd1) begin
        search_end_cycle = cycle;
        search_end_time = $realtime;
      end
      if (state_previous == 2'd1 && state == 2'd2) begin
        automatic int length = cycle - search_end_cycle;
        automatic int found = -1;
        automatic logic [127:0] allowed = allowed_taps(phase_ns);
        automatic int line_tap = receiver_io.delay.tap;
        // the frame whose idle words Search found ended at the pins just before
        for (int k = 0; k < next_frame; k++)
          if (frame_time[k] > 0.0 && frame_time[k] + 192.0 * BIT_NS < search_end_time) found = k;
        alignments++;
        $display("%0t: Locked after %0d cycles of Alignment, tap %0d, skip %0d, frame %0d found",
                 $realtime, length, tap, skip, found);
        if (!allowed[line_tap])
          fail($sformatf("locked tap %0d, the eye choice gives %s", line_tap, tap_list(allowed)));
        if (int'(tap) != line_tap)
          fail($sformatf("receiver reports tap %0d, the delay line is at %0d", tap, line_tap));
        if (length < 18 * 48 - 1 || length > 18 * 48 + 1)
          fail($sformatf("Alignment took %0d cycles, not 18 frames", length));
        expected_first.push_back(found + 19);
        awaiting_first = 1'b1;
      end
      state_previous = state;
    end
  end

  // status entries, latest per event index
  logic [35:0] status [256];
  logic        status_written [256];
  logic [35:0] tower_entry [256][4];
  logic [35:0] tower_slot [4][4];

  initial for (int n = 0; n < 256; n++) status_written[n] = 1'b0;

  always @(posedge sclk) begin
    if (write_enable) begin
      if (write_address[2:0] == 3'd4) begin
        automatic logic [7:0] index = write_data[35:28];
        if (index[1:0] != write_address[4:3])
          fail($sformatf("status of index %0d written to slot %0d", index, write_address[4:3]));
        status[index] = write_data;
        status_written[index] = 1'b1;
        if (awaiting_first && write_data[14]) begin
          first_relock.push_back(int'(write_data[27:16] - 12'h0A5));
          awaiting_first = 1'b0;
        end
        for (int e = 0; e < 4; e++) tower_entry[index][e] = tower_slot[write_address[4:3]][e];
      end else if (write_address[2:0] < 3'd4) begin
        tower_slot[write_address[4:3]][write_address[2:0]] = write_data;
      end else begin
        fail($sformatf("write to unused entry %0d", write_address[2:0]));
      end
    end
  end

  // FAULT EVENTS
  // Every change of a count_toggle bit is one event. The Ethernet-side
  // counters need the changes of one bit at least 40 of their cycles (320 ns)
  // apart, so closer changes fail here.
  localparam real EVENT_SPACING_NS = 320.0;

  int   fault_events [3] = '{0, 0, 0};
  real  last_event [3] = '{-1.0e9, -1.0e9, -1.0e9};
  logic [2:0] toggle_previous;
  logic toggle_sampled = 1'b0;

  always @(negedge sclk) begin
    if (toggle_sampled)
      for (int b = 0; b < 3; b++)
        if (count_toggle[b] != toggle_previous[b]) begin
          if ($realtime - last_event[b] < EVENT_SPACING_NS)
            fail($sformatf("count_toggle[%0d] changed %.1f ns after its last change", b, $realtime - last_event[b]));
          fault_events[b]++;
          last_event[b] = $realtime;
        end
    toggle_previous = count_toggle;
    toggle_sampled = 1'b1;
  end

  // SEQUENCE
  initial begin
    repeat (20) @(posedge eclk);
    io_reset = 1'b0;
    repeat (8) @(posedge sclk);
    reset = 1'b0;

    // first Locked frame, from its status entry
    do @(posedge sclk); while (!(write_enable && write_address[2:0] == 3'd4 && write_data[14]));
    first_locked = int'(write_data[27:16] - 12'h0A5);
    place_faults(first_locked + 6);
    $display("%0t: first Locked frame %0d, faults from frame %0d", $realtime, first_locked, first_locked + 6);

    wait (next_frame == FRAMES && queue.size() == 0);
    repeat (100) @(posedge sclk);
    judge();
    if (errors == 0) $display("PASS tb_link_receiver phase %.2f ns, %0d alignments", phase_ns, alignments);
    else             $display("FAIL tb_link_receiver phase %.2f ns, %0d errors", phase_ns, errors);
    $finish;
  end

  // FRAME RULES
  // The expected goodness of every frame follows from the fault schedule
  // alone, with the rules of the specification.
  task automatic judge();
    logic good [FRAMES];
    int   history [$];
    int   resume = -1;
    int   checked = 0;
    int   base = first_locked + 6;
    int   offset = -1;
    int   last = FRAMES - 4;

    for (int k = 0; k < FRAMES; k++) good[k] = 1'b0;
    for (int k = first_locked; k < last; k++) begin
      if (resume > k) continue;
      good[k] = fault[k] == CLEAN || fault[k] == IDLE;
      history.push_back(!good[k]);
      if (history.size() > 16) void'(history.pop_front());
      if (fault[k] == SLIP || fault[k] == IDLE || history.sum() >= 4) begin
        resume = k + 20;
        history.delete();
      end
    end
    if (corrupt != 0) good[base + 100] = !good[base + 100];

    // event index to frame: the first good status after the faults begin
    for (int n = 0; n < 256; n++)
      if (status_written[n] && status[n][14] && status[n][27:16] == words[base][0])
        offset = base - n;
    if (offset < 0) begin
      fail("no status entry for the first fault frame");
      return;
    end

    for (int k = base; k < last; k++) begin
      automatic int n = k - offset;
      automatic int slips = 0;
      automatic logic [35:0] entry = status[n & 255];
      automatic logic entry_good = entry[15] && entry[14] && entry[13];
      if (n > 255) break;
      if (!status_written[n]) begin
        fail($sformatf("frame %0d (index %0d) has no status entry", k, n));
        continue;
      end
      if (entry[35:28] != 8'(n))
        fail($sformatf("frame %0d: status index %0d, expected %0d", k, entry[35:28], n));
      if (entry_good != good[k])
        fail($sformatf("frame %0d: status %09h good %0d, expected %0d (fault %s)", k, entry, entry_good,
                       good[k], fault[k].name()));
      if (entry[14] && entry[27:16] != words[k][0])
        fail($sformatf("frame %0d: event number %03h, expected %03h", k, entry[27:16], words[k][0]));
      for (int j = base; j < k; j++) slips += int'(fault[j] == SLIP);
      if (entry[14] && int'(signed'(entry[11:0])) != expected_position + slips)
        fail($sformatf("frame %0d: header position %0d, expected %0d", k, signed'(entry[11:0]),
                       expected_position + slips));
      if (!entry[14] && entry[27:0] != 28'd0)
        fail($sformatf("frame %0d: missing entry %09h has flags set", k, entry));
      if (entry_good) begin
        automatic logic [11:0] expected_words [16] = words[k];
        automatic logic clamp = 1'b0;
        for (int e = 0; e < 4; e++) begin
          automatic logic [35:0] towers = {expected_words[3 * e + 1], expected_words[3 * e + 2], expected_words[3 * e + 3]};
          if (tower_entry[n & 255][e] != towers)
            fail($sformatf("frame %0d: tower entry %0d %09h, expected %09h", k, e, tower_entry[n & 255][e], towers));
        end
        for (int w = 1; w <= 12; w++) clamp |= expected_words[w] > 12'h3FF;
        if (entry[12] != clamp) fail($sformatf("frame %0d: clamped flag %0d", k, entry[12]));
      end
      checked++;
    end
    $display("judged %0d frames from frame %0d", checked, base);

    // Fault events. The eight CRC faults, the slip and the all-zero frame
    // after the stream ends fail their CRC while Locked. The fourth CRC fault
    // in sixteen frames, the slip, the idle fault and the end of the stream
    // each start a realignment.
    $display("fault events: %0d CRC failures, %0d realignments, %0d window errors",
             fault_events[0], fault_events[1], fault_events[2]);
    if (fault_events[0] != 10) fail($sformatf("%0d CRC failures counted, expected 10", fault_events[0]));
    if (fault_events[1] != 4) fail($sformatf("%0d realignments counted, expected 4", fault_events[1]));
    if (checked < 150) fail("too few frames judged");
    if (alignments != 4) fail($sformatf("%0d alignments, expected 4", alignments));
    foreach (expected_first[i])
      if (i > 0 && expected_first[i] != first_relock[i])
        fail($sformatf("alignment %0d: first Locked frame %0d, expected %0d", i, first_relock[i], expected_first[i]));
  endtask

  initial begin
    #(FRAMES * 192.0 * BIT_NS * 2.0);
    $display("FAIL tb_link_receiver time-out");
    $finish;
  end

endmodule
