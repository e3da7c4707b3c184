// Event grid with the nine bank 3 links at bit level, the event marker and one output link.
`timescale 1ns/1ps

module tb_event_grid;
  import salado_pkg::*;

  localparam real BIT_NS = 2.083;             // the simulator's 1 ps step makes 25 / 12 ns exactly this
  localparam int LINKS = 9;
  localparam int MAX_FRAMES = 180;

  // OPTIONS
  real phase_ns = 0.7;                        // data edge after the ECLK edge
  real processing_phase_ns = 1.0;             // processing clock edge after an ECLK edge
  int  corrupt = 0;
  int  frame_delay = 0;                       // processing cycles, as after a late marker
  int  copy_fault = 0;                        // expect the receivers' grid copies to differ
  int  jump = 0;                              // every link moves after the first acquisition
  int  jump_size = 0;                         // bits earlier, negative for later, the grid bit when zero
  int  lead = 40;                             // bits before the first frame
  int  plant_idle = 0;                        // one bit of the dropped slot made wrong on purpose
  int  frames = 120;
  int  errors = 0;
  int  skew [LINKS] = '{5, 0, 17, 9, 2, 20, 11, 3, 14};   // bits after the earliest link

  initial begin
    void'($value$plusargs("PHASE_NS=%f", phase_ns));
    void'($value$plusargs("PROCESSING_PHASE_NS=%f", processing_phase_ns));
    void'($value$plusargs("CORRUPT=%d", corrupt));
    void'($value$plusargs("FRAME_DELAY=%d", frame_delay));
    void'($value$plusargs("COPY_FAULT=%d", copy_fault));
    void'($value$plusargs("JUMP=%d", jump));
    void'($value$plusargs("JUMP_BITS=%d", jump_size));
    void'($value$plusargs("LEAD_BITS=%d", lead));
    void'($value$plusargs("PLANT_IDLE=%d", plant_idle));
    if (jump != 0) frames = MAX_FRAMES;
  end

  // CLOCKS
  // ECLK and the processing clock come from one time base, as from the PLL.
  logic eclk = 1'b0;
  logic sclk;
  logic processing_clock = 1'b0;
  logic io_reset = 1'b1;

  initial forever #(BIT_NS) eclk = ~eclk;
  int eclk_edges = 0;
  always @(eclk) begin
    eclk_edges++;
    if (eclk_edges % 3 == 0) processing_clock <= #(processing_phase_ns) ~processing_clock;
  end

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(io_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // INPUT STREAMS
  function automatic logic [191:0] frame_bits(input int k);
    logic [11:0] words [16];
    logic [11:0] register = CRC_INITIAL;
    logic [191:0] bits;
    words[0] = 12'(k + 12'h0A5);
    for (int w = 1; w <= 12; w++) words[w] = 12'((k * 37 + w * 11) & 12'h3FF);
    for (int w = 0; w < 13; w++)
      for (int b = 11; b >= 0; b--)
        register = {register[10:0], 1'b0} ^ ((register[11] ^ words[w][b]) ? CRC_POLYNOMIAL : 12'h000);
    words[13] = register;
    words[14] = IDLE_WORD_0;
    words[15] = IDLE_WORD_1;
    for (int w = 0; w < 16; w++) bits[191 - 12 * w -: 12] = words[w];
    return bits;
  endfunction

  logic [LINKS-1:0] pad = '0;
  int  bit_count = 0;
  real frame_time [MAX_FRAMES];               // first bit of frame k on the earliest link

  // An upstream restart moves every link jump_bits earlier from bit jump_from
  // of the common base on, so those bits are never sent. A negative jump_bits
  // is a move later, and the bits before it are sent again.
  int  jump_from = -1;
  int  jump_bits = 0;
  int  jump_frame = MAX_FRAMES;               // frames after this one arrive moved

  // Bit b of the common base is frame b / 192, bit b % 192. Link i lags by skew[i].
  // A zero delay is left out, since Verilator then woke the DELAYF models
  // late for some edges and no link found its idle words.
  always @(eclk) begin
    automatic logic [LINKS-1:0] next_pad;
    automatic int base = bit_count - lead + (jump_from >= 0 && bit_count >= jump_from ? jump_bits : 0);
    if (phase_ns > 0.0) #(phase_ns);
    for (int i = 0; i < LINKS; i++) begin
      automatic int position = base - skew[i];
      automatic int k = position >= 0 ? position / 192 : -1;
      automatic logic [191:0] bits = k >= 0 && k < frames ? frame_bits(k) : '0;
      next_pad[i] = k >= 0 && k < frames ? bits[191 - position % 192] : 1'b0;
    end
    pad = next_pad;
    if (base >= 0 && base % 192 == 0 && base / 192 < frames)
      frame_time[base / 192] = $realtime;
    bit_count++;
  end

  // RECEIVERS
  logic reset = 1'b1;
  logic offset_reset = 1'b1;
  logic [5:0] grid_cycle;
  logic [1:0] grid_bit;
  logic [7:0] grid_index;
  logic [7:0] grid_index_gray;
  logic [LINKS-1:0]       strobe, locked, window_miss, load_n, move, direction, limit, write_enable;
  logic [LINKS-1:0][8:0]  position;
  logic [LINKS-1:0][1:0]  skip, header_skip, state;
  logic [LINKS-1:0][3:0]  data;
  logic [LINKS-1:0][4:0]  write_address;
  logic [LINKS-1:0][35:0] write_data;
  logic [LINKS-1:0][6:0]  tap;
  logic [LINKS-1:0][7:0]  header_index;
  logic [LINKS-1:0][1:0]  event_locked, event_outside;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic [2:0] count_toggle;
    link_rx #(.DELAY_VALUE(64)) pins (
      .pad(pad[i]), .eclk(eclk), .sclk(sclk), .reset(io_reset),
      .delay_load_n(load_n[i]), .delay_move(move[i]), .delay_direction(direction[i]),
      .delay_limit(limit[i]), .data(data[i])
    );
    link_receiver receiver (
      .clock(sclk), .reset(reset), .data(data[i]),
      .delay_load_n(load_n[i]), .delay_move(move[i]), .delay_direction(direction[i]),
      .grid_cycle(grid_cycle), .grid_bit(grid_bit), .grid_index(grid_index), .realign(1'b0),
      .write_enable(write_enable[i]), .write_address(write_address[i]), .write_data(write_data[i]),
      .state(state[i]), .tap(tap[i]), .skip(skip[i]), .locked(locked[i]),
      .header_strobe(strobe[i]), .header_position(position[i]), .header_skip(header_skip[i]),
      .window_miss(window_miss[i]), .event_locked(event_locked[i]), .event_outside(event_outside[i]),
      .count_toggle(count_toggle), .event_index(header_index[i])
    );
  end

  // GRID
  logic marker_toggle;
  logic [7:0] marker_index;
  logic [3:0] frame_due;
  logic restarted, acquired, provisional;
  logic [15:0] acquisitions;
  logic [LINKS-1:0][9:0] offsets;
  logic [17:0][5:0] link_cycle;
  logic [17:0][7:0] link_index;

  event_grid grid (
    .clock(sclk), .reset(reset), .offset_reset(offset_reset),
    .header_strobe(strobe), .header_position(position), .header_skip(header_skip),
    .event_locked({18'd0, event_locked, 36'd0}), .event_outside({18'd0, event_outside, 36'd0}), .link_mask('0),
    .offset_write(1'b0), .offset_link(4'd0), .offset_value(10'd0), .offsets(offsets),
    .grid_cycle(grid_cycle), .link_cycle(link_cycle), .link_index(link_index), .grid_bit(grid_bit), .grid_index(grid_index),
    .grid_index_gray(grid_index_gray), .marker_toggle(marker_toggle), .marker_index(marker_index), .frame_due(frame_due),
    .restarted(restarted), .acquired(acquired), .provisional(provisional), .acquisitions(acquisitions)
  );

  // PROCESSING DOMAIN
  // The framer is a counter here. It gives the header, which names the event
  // index, from s = JETS_READY + 1 and the other words with frame_ready at
  // s = FRAMES_READY, as the real framer does. FRAME_DELAY moves the whole
  // schedule behind the marker, framer and transmit buffer writes alike, by
  // as many cycles as a marker given late by the grid takes from the margin.
  logic processing_reset = 1'b1;
  logic event_start;
  logic [7:0] expected_index;
  logic late_start;
  logic [7:0] late_index;
  logic [31:0] start_delay = '0;
  logic [31:0][7:0] index_delay = '0;
  logic frame_ready = 1'b0;
  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word = '0;
  int   s_count [$];
  logic [7:0] s_index [$];

  event_marker marker (
    .clock(processing_clock), .reset(processing_reset), .marker_toggle(marker_toggle),
    .marker_index(marker_index), .event_start(event_start), .expected_index(expected_index)
  );

  always @(posedge processing_clock) begin
    start_delay <= {start_delay[30:0], event_start};
    index_delay <= {index_delay[30:0], expected_index};
  end
  assign late_start = frame_delay == 0 ? event_start : start_delay[frame_delay - 1];
  assign late_index = frame_delay == 0 ? expected_index : index_delay[frame_delay - 1];

  // Each word names its event, so that a word left from two events before is caught
  function automatic logic [11:0] mock_word(int index, int link, int word);
    return 12'(index * 16 + word * 3 + link);
  endfunction

  always @(posedge processing_clock) begin
    frame_ready <= 1'b0;
    if (late_start) begin
      s_count.push_back(0);
      s_index.push_back(late_index);
    end
    foreach (s_count[j]) begin
      s_count[j]++;
      if (s_count[j] == JETS_READY + 1)
        for (int l = 0; l < 3; l++) frame_word[l][0] <= {4'hA, s_index[j]};
    end
    if (s_count.size() > 0 && s_count[0] == FRAMES_READY) begin
      automatic logic [7:0] index = s_index.pop_front();
      void'(s_count.pop_front());
      frame_ready <= 1'b1;
      for (int l = 0; l < 3; l++) begin
        for (int w = 1; w < 14; w++) frame_word[l][w] <= mock_word(index, l, w);
        frame_word[l][14] <= IDLE_WORD_0;
        frame_word[l][15] <= IDLE_WORD_1;
      end
    end
  end

  // OUTPUT LINK
  logic [2:0][3:0] transmit_data;
  logic link_out;

  logic cadence_reset;
  always @(posedge sclk or posedge io_reset) cadence_reset <= io_reset;

  output_transmitter transmitter (
    .processing_clock(processing_clock), .processing_reset(processing_reset),
    .event_start(late_start), .expected_index(late_index),
    .frame_ready(frame_ready), .frame_word(frame_word),
    .clock(sclk), .cadence_reset(cadence_reset), .reset(reset), .grid_cycle(grid_cycle), .grid_bit(grid_bit), .grid_index(grid_index),
    .frame_due(frame_due), .restarted(restarted), .transmit_data(transmit_data)
  );

  link_tx serializer (.eclk(eclk), .sclk(sclk), .reset(io_reset), .data(transmit_data[0]), .pad(link_out));

  // CHECKS
  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // The receivers' copies of the grid cycle and index equal the grid's own
  // on every cycle, and so does the Gray index that the left grid follows.
  int copy_checks = 0;
  always @(posedge sclk) begin
    copy_checks++;
    for (int copy = 0; copy < 18; copy++)
      if (link_cycle[copy] !== (copy == 17 && copy_fault == 1 ? grid_cycle ^ 6'd1 : grid_cycle)
          || link_index[copy] !== (copy == 0 && copy_fault == 2 ? grid_index ^ 8'd4 : grid_index))
        fail($sformatf("copy %0d has cycle %0d and index %0d, grid cycle %0d and index %0d",
                       copy, link_cycle[copy], link_index[copy], grid_cycle, grid_index));
    if (grid_index_gray !== (grid_index ^ (grid_index >> 1)))
      fail($sformatf("Gray index %02h at grid index %0d", grid_index_gray, grid_index));
  end

  // index to frame, from the earliest link's status entries
  int index_frame [256];
  initial foreach (index_frame[n]) index_frame[n] = -1;

  always @(posedge sclk)
    if (write_enable[1] && write_address[1][2:0] == 3'd4 && write_data[1][15] && write_data[1][14])
      index_frame[write_data[1][35:28]] = int'(write_data[1][27:16] - 12'h0A5);

  // RE-ACQUISITION
  // The event of the last marker before the second restart is the last sent
  // at the old reference. After a move earlier the next index must not be
  // sent at all, and after a move later it is the first at the new reference.
  // The grid moves in the interval after the deciding collect, so the last
  // event at the old reference is the one whose headers decided, or the one
  // after it for a move of 92 bits later or more, less the old grid bit.
  int         restarts = 0;
  logic [7:0] last_old_index = '0;
  logic [7:0] first_new_index = '0;
  int         boundary_markers = 0;
  logic [7:0] collect_index = '0;
  logic [7:0] decided_index = '0;
  logic       waiting_last = 1'b0;

  always @(posedge sclk) begin
    if (grid.collect) collect_index <= grid_index;
    waiting_last <= grid.waiting;
    if (grid.waiting && !waiting_last) decided_index <= collect_index;
  end

  always @(posedge sclk) begin
    if (restarted) begin
      restarts++;
      if (restarts == 2) begin
        automatic logic [7:0] expected = -jump_bits >= 92 - int'(grid_bit) ? decided_index + 8'd1 : decided_index;
        last_old_index = marker_index;
        first_new_index = marker_index + (jump_bits > 0 ? 8'd2 : 8'd1);
        if (marker_index != expected)
          fail($sformatf("the grid moved after the marker of index %0d, decided on index %0d, so index %0d is the last at the old reference",
                         marker_index, decided_index, expected));
      end
    end
    // a marker exactly one interval after the last one, with the grid bit lowered since
    if (!reset && grid.marker_open && grid.since_marker == 7'd47 + grid.lateness && grid.grid_bit < grid.marker_bit)
      boundary_markers++;
  end

  // COLLECTED HEADERS
  // The snapshot of each collect holds exactly the bank 3 headers of its own
  // index, whatever their position. Indices within two of a restart are left
  // out, since the headers around it are placed on either grid.
  int         header_at [LINKS][256];         // position of the last header of an index, -1000 for none
  int         snapshot_at [LINKS][256];       // position in the snapshot of its collect, -1000 for none
  logic [255:0] snapshot_taken = '0;
  logic [255:0] near_restart = '0;
  int         snapshot_checks = 0;

  initial foreach (header_at[i, n]) begin
    header_at[i][n] = -1000;
    snapshot_at[i][n] = -1000;
  end

  always @(posedge sclk) begin
    for (int i = 0; i < LINKS; i++)
      if (strobe[i]) header_at[i][header_index[i]] = int'(signed'(position[i]));
    if (restarted)
      for (int step = -2; step <= 2; step++) near_restart[8'(int'(grid_index) + step)] = 1'b1;
    if (grid.collected) begin
      automatic logic [7:0] checked_index = collect_index - 8'd1;
      snapshot_taken[collect_index] = 1'b1;
      snapshot_taken[8'(collect_index + 8'd2)] = 1'b0;
      for (int i = 0; i < LINKS; i++) begin
        snapshot_at[i][collect_index] = grid.candidate[i] ? int'(signed'(grid.position[i])) : -1000;
        header_at[i][8'(collect_index + 8'd2)] = -1000;
      end
      // the previous index, whose headers are all in by now
      if (snapshot_taken[checked_index] && !near_restart[checked_index] && !near_restart[collect_index]) begin
        snapshot_checks++;
        for (int i = 0; i < LINKS; i++)
          if (snapshot_at[i][checked_index] != header_at[i][checked_index])
            fail($sformatf("link %0d: the collect of index %0d took %0d, its header of that index lies at %0d",
                           18 + i, checked_index, snapshot_at[i][checked_index], header_at[i][checked_index]));
      end
    end
  end

  // The grid registers its restart a cycle ahead, and the registered marker
  // compares likewise; both must equal the conditions they stand for.
  int restart_checks = 0;

  always @(posedge sclk) begin
    if (!$isunknown(grid.restart_at)) begin
      restart_checks++;
      if (grid.restart != (grid.waiting && grid.restart_settle == '0 && grid.grid_cycle == grid.restart_at
                           && (grid.restart_crossed || !grid.restart_later)))
        fail($sformatf("restart %0b against waiting %0b, settle %0d, cycle %0d, restart_at %0d, crossed %0b, later %0b",
                       grid.restart, grid.waiting, grid.restart_settle, grid.grid_cycle, grid.restart_at,
                       grid.restart_crossed, grid.restart_later));
      if (!reset && grid.marker_open && grid.marker_clear !=
          (grid.since_marker > 7'd47 + 7'(grid.lateness)
           || (grid.since_marker == 7'd47 + 7'(grid.lateness) && grid.grid_bit >= grid.marker_bit)))
        fail($sformatf("marker_clear %0b at since_marker %0d, lateness %0d", grid.marker_clear,
                       grid.since_marker, grid.lateness));
    end
  end

  // Bits by which an event's reference lies after its own early header
  function automatic int old_shift(input logic [7:0] index, input int k);
    if (k <= jump_frame) return 0;
    if (restarts < 2 || signed'(8'(index - last_old_index)) <= 0) return jump_bits;
    return 0;
  endfunction

  // event start against the reference header
  int  starts_checked = 0;
  real start_first = 0.0;
  always @(posedge processing_clock) begin
    if (event_start && acquired && index_frame[expected_index] >= 0 && starts_checked < 1000) begin
      // event_start is seen by the edge that ends this cycle, so the cycle began one period earlier
      automatic real cycles = ($realtime - 6.0 * BIT_NS - frame_time[index_frame[expected_index]]) / (6.0 * BIT_NS)
                              - real'(old_shift(expected_index, index_frame[expected_index])) / 6.0;
      if (starts_checked == 0) start_first = cycles;
      if (cycles < 40.0 || cycles >= 42.0)
        fail($sformatf("event_start of index %0d at %.2f cycles", expected_index, cycles));
      starts_checked++;
    end
  end

  // output headers: sampled in each bit, decoded after an idle pattern
  // The reference header is sampled at the first ECLK edge after it leaves
  // the delay line, and the output header must leave exactly 576 bit times
  // after that edge. Its offset from the reference header at the pin is
  // reported for the phase sweep.
  localparam int REFERENCE = 1;               // the link with no skew

  logic [35:0] shift = '0;
  real         bit_times [36];
  int          headers_checked = 0;
  real         latency_first = 0.0;
  real         offset_first = 0.0;
  int          tap_first = 0;
  logic [179:0] body = '0;                    // words 1 to 15 after a header
  int          body_left = 0;
  int          body_index = 0;
  int          bodies_checked = 0;
  logic [167:0] recent = '0;                  // words 0 to 13 of a frame that may follow no idle words
  logic        old_last_whole = 1'b0;
  logic        resumed = 1'b0;
  logic        sent [$];                      // every output bit
  int          header_start [256] = '{default: -1};

  function automatic real sample_edge(input real arrival);
    return ($floor(arrival / BIT_NS + 1.0e-6) + 1.0) * BIT_NS;
  endfunction

  // Idle words from the end of one frame to the next header, in the cadence of
  // the first and then in that of the second, which allows one break. Up to
  // zero_bits bits between the two cadences may be zeros, which a rejoin that
  // raises the bit shift sends.
  function automatic logic idle_gap(input int from, input int to, input int zero_bits);
    localparam logic [23:0] PATTERN = {IDLE_WORD_0, IDLE_WORD_1};
    int old_end = to;
    int new_start = from;
    if (from < 0 || to < from || to > sent.size()) return 1'b0;
    for (int j = to - 1; j >= from; j--)
      if (sent[j] !== PATTERN[23 - (((j - to) % 24 + 24) % 24)]) begin
        new_start = j + 1;
        break;
      end
    for (int j = from; j < to; j++)
      if (sent[j] !== PATTERN[23 - (j - from) % 24]) begin
        old_end = j;
        break;
      end
    for (int j = old_end; j < new_start; j++)
      if (sent[j] !== 1'b0) return 1'b0;
    return new_start <= old_end + zero_bits;
  endfunction

  always @(eclk) begin
    #(BIT_NS / 2.0);
    shift = {shift[34:0], link_out};
    sent.push_back(link_out);
    for (int j = 35; j > 0; j--) bit_times[j] = bit_times[j - 1];
    bit_times[0] = $realtime - BIT_NS / 2.0;
    recent = {recent[166:0], link_out};
    if (restarts >= 2 && jump_bits > 0 && recent[167:156] == {4'hA, 8'(last_old_index + 8'd1)}) begin
      automatic logic whole = 1'b1;
      for (int w = 1; w < 14; w++) whole &= recent[167 - 12 * w -: 12] == mock_word(last_old_index + 8'd1, 0, w);
      if (whole)
        fail($sformatf("the frame of index %0d was sent, although the re-acquisition moved the reference %0d bits earlier",
                       8'(last_old_index + 8'd1), jump_bits));
    end
    if (body_left > 0) begin
      body = {body[178:0], link_out};
      body_left--;
      if (body_left == 0) begin
        automatic logic whole = 1'b1;
        for (int w = 1; w < 16; w++) begin
          automatic logic [11:0] expected = w == 14 ? IDLE_WORD_0 : w == 15 ? IDLE_WORD_1 : mock_word(body_index, 0, w);
          if (body[179 - 12 * (w - 1) -: 12] !== expected) begin
            whole = 1'b0;
            fail($sformatf("word %0d of the frame of index %0d is %03h, expected %03h", w, body_index,
                           body[179 - 12 * (w - 1) -: 12], expected));
          end
        end
        if (restarts >= 2 && 8'(body_index) == last_old_index) old_last_whole = whole;
        bodies_checked++;
      end
    end
    if (shift[35:12] == {IDLE_WORD_0, IDLE_WORD_1} && shift[11:8] == 4'hA) begin
      automatic int n = int'(shift[7:0]);
      automatic int k = index_frame[n];
      if (k >= 0) begin
        automatic real sampled = sample_edge(frame_time[k] + real'(tap[REFERENCE]) * 0.025);
        automatic real latency = (bit_times[11] - sampled) / BIT_NS - real'(old_shift(8'(n), k));
        automatic real offset = (bit_times[11] - frame_time[k]) / BIT_NS - 576.0 - real'(old_shift(8'(n), k));
        header_start[n] = sent.size() - 12;
        if (restarts >= 2 && 8'(n) == first_new_index && !resumed) begin
          resumed = 1'b1;
          if (plant_idle != 0) sent[header_start[n] - 30] = !sent[header_start[n] - 30];
          if (!idle_gap(header_start[last_old_index] + 192, header_start[n], jump_bits < 0 ? 3 : 0))
            fail($sformatf("more than idle words between index %0d and index %0d", last_old_index, first_new_index));
        end
        body_left = 180;
        body_index = n;
        if (corrupt != 0) latency += 1.0;
        if (headers_checked == 0) begin
          latency_first = latency;
          offset_first  = offset;
          tap_first     = int'(tap[REFERENCE]);
        end
        if (latency < 575.99 || latency > 576.01)
          fail($sformatf("output header of index %0d at %.3f bit times after the sampled reference", n, latency));
        if (offset < offset_first - 0.001 || offset > offset_first + 0.001)
          fail($sformatf("output header of index %0d at %.3f bit times from the pin, first %.3f", n, offset, offset_first));
        headers_checked++;
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (10) @(posedge eclk);
    offset_reset = 1'b0;
    repeat (10) @(posedge eclk);
    io_reset = 1'b0;
    repeat (8) @(posedge sclk);
    reset = 1'b0;
    processing_reset = 1'b0;

    if (jump != 0) begin
      wait (acquired);
      @(posedge sclk);
      jump_bits  = jump_size != 0 ? jump_size : int'(grid_bit);
      jump_frame = (bit_count - lead) / 192 + 6;
      jump_from  = lead + 192 * jump_frame + 96;
      if (jump_bits > 0)
        $display("upstream restart %0d bits earlier from frame %0d, grid bit %0d", jump_bits, jump_frame, grid_bit);
      else
        $display("upstream restart %0d bits later from frame %0d, grid bit %0d", -jump_bits, jump_frame, grid_bit);
      if (jump_bits == 0) fail("grid bit 0 after the first acquisition, so no move earlier within one cycle");
    end

    wait (bit_count > lead + 192 * (frames - 2));
    if (!acquired) begin
      fail("no acquisition");
      for (int i = 0; i < LINKS; i++)
        $display("link %0d: state %0d, tap %0d, skip %0d", 18 + i, state[i], tap[i], skip[i]);
    end
    if (provisional) fail("provisional reference with every link Locked");
    if (acquisitions != 16'(jump != 0 ? 2 : 1)) fail($sformatf("%0d acquisitions", acquisitions));
    if (jump != 0) begin
      if (jump_bits > 0 && jump_bits < 4 && boundary_markers == 0)
        fail("no marker came exactly one interval after the last with a lower grid bit");
      if (!old_last_whole) fail($sformatf("the frame of index %0d did not leave whole at the old reference", last_old_index));
      if (!resumed) fail($sformatf("no frame of index %0d at the new reference", first_new_index));
      $display("re-acquisition %0d bits %0s: index %0d last at the old reference, %0d first at the new, %0d boundary markers",
               jump_bits > 0 ? jump_bits : -jump_bits, jump_bits > 0 ? "earlier" : "later", last_old_index, first_new_index,
               boundary_markers);
    end
    for (int i = 0; i < LINKS; i++) begin
      if (!offsets[i][9]) fail($sformatf("offset of link %0d not valid", 18 + i));
      if (int'(signed'(offsets[i][8:0])) != skew[i])
        fail($sformatf("offset of link %0d is %0d, skew %0d", 18 + i, signed'(offsets[i][8:0]), skew[i]));
    end
    if (headers_checked < 40) fail($sformatf("only %0d output headers", headers_checked));
    if (bodies_checked < 40) fail($sformatf("only %0d whole output frames", bodies_checked));
    if (starts_checked < 40) fail($sformatf("only %0d event starts", starts_checked));
    if (snapshot_checks < 40) fail($sformatf("only %0d collects checked", snapshot_checks));
    if (restart_checks < 1000 || restarts == 0)
      fail($sformatf("registered restart checked on %0d cycles with %0d restarts", restart_checks, restarts));
    $display("MEASURE phase %.3f ns, tap %0d, offset from the pin %.3f bits, event_start at cycle %.2f",
             phase_ns, tap_first, offset_first, start_first);
    if (errors == 0)
      $display("PASS tb_event_grid phase %.2f ns, processing phase %.2f ns, %0d headers, latency %.3f bits",
               phase_ns, processing_phase_ns, headers_checked, latency_first);
    else
      $display("FAIL tb_event_grid phase %.2f ns, %0d errors", phase_ns, errors);
    $finish;
  end

endmodule
