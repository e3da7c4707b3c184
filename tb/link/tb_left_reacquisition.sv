// Left-side link status as the processing side reads it across a re-acquisition after an upstream move.
`timescale 1ns/1ps

module tb_left_reacquisition;
  import salado_pkg::*;

  localparam real BIT_NS = 2.083;             // the simulator's 1 ps step makes 25 / 12 ns exactly this
  localparam int RIGHT_LINKS = 9;             // bank 3, links 18 to 26
  localparam int LEFT_LINKS = 6;
  localparam int REFERENCE = 1;               // bank 3 link with no skew
  localparam int FRAMES = 110;
  localparam int AFTER = 12;                  // events checked after the first at the new reference
  localparam int BEFORE = 2;                  // events checked before the last at the old reference

  // OPTIONS
  real phase_ns = 0.7;                        // data edge after the right ECLK edge
  real left_phase_ns;                         // the same for the left links, PHASE_NS if not given
  real left_skew_ns = 0.9;                    // left ECLK after the right one
  real processing_phase_ns = 1.0;
  int  move = 64;                             // bits, positive when every link moves later
  int  plant_drop = 0;                        // one left frame after the move fails its CRC
  int  plant_missing = 0;                     // a missing entry written over a good left status
  int  plant_count = 0;                       // one outside link more expected in one decision
  int  left_follow = 1;                       // the left links move with bank 3
  int  copy_fault = 0;                        // expect one left grid copy to differ
  int  lead = 40;
  int  errors = 0;
  int  right_skew [RIGHT_LINKS] = '{5, 0, 17, 9, 2, 20, 11, 3, 14};

  // Left links are kept out of the guard bands and out of 6 to 15 bits after
  // the reference, where the first event judged on the new grid is open.
  int  left_link [LEFT_LINKS] = '{0, 4, 8, 9, 13, 17};
  int  left_skew [LEFT_LINKS] = '{-6, 19, 4, -2, 17, 21};
  int  left_header;                           // LEFT_HEADER_BITS puts every left link there

  initial begin
    void'($value$plusargs("PHASE_NS=%f", phase_ns));
    void'($value$plusargs("COPY_FAULT=%d", copy_fault));
    void'($value$plusargs("LEFT_SKEW_NS=%f", left_skew_ns));
    void'($value$plusargs("PROCESSING_PHASE_NS=%f", processing_phase_ns));
    void'($value$plusargs("MOVE_BITS=%d", move));
    void'($value$plusargs("PLANT_DROP=%d", plant_drop));
    void'($value$plusargs("PLANT_MISSING=%d", plant_missing));
    void'($value$plusargs("PLANT_COUNT=%d", plant_count));
    void'($value$plusargs("LEFT_FOLLOW=%d", left_follow));
    void'($value$plusargs("LEAD_BITS=%d", lead));
    if (!$value$plusargs("LEFT_PHASE_NS=%f", left_phase_ns)) left_phase_ns = phase_ns;
    if ($value$plusargs("LEFT_HEADER_BITS=%d", left_header))
      foreach (left_skew[i]) left_skew[i] = left_header;
  end

  // CLOCKS
  logic eclk = 1'b0;
  logic left_eclk = 1'b0;
  logic sclk;
  logic left_sclk;
  logic processing_clock = 1'b0;
  logic io_reset = 1'b1;

  initial forever #(BIT_NS) eclk = ~eclk;
  always @(eclk) left_eclk <= #(left_skew_ns) eclk;

  int eclk_edges = 0;
  always @(eclk) begin
    eclk_edges++;
    if (eclk_edges % 3 == 0) processing_clock <= #(processing_phase_ns) ~processing_clock;
  end

  CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(eclk), .RST(io_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(left_eclk), .RST(io_reset), .ALIGNWD(1'b0), .CDIVX(left_sclk));

  // INPUT STREAMS
  int plant_frame = -1;                       // frame of the planted CRC failure

  function automatic logic [191:0] frame_bits(input int k, input logic planted);
    logic [11:0] words [16];
    logic [11:0] register = CRC_INITIAL;
    logic [191:0] bits;
    words[0] = 12'(k + 12'h0A5);
    for (int w = 1; w <= 12; w++) words[w] = 12'((k * 37 + w * 11) & 12'h3FF);
    for (int w = 0; w < 13; w++)
      for (int b = 11; b >= 0; b--)
        register = {register[10:0], 1'b0} ^ ((register[11] ^ words[w][b]) ? CRC_POLYNOMIAL : 12'h000);
    words[13] = register;
    if (planted) words[5] ^= 12'h010;
    words[14] = IDLE_WORD_0;
    words[15] = IDLE_WORD_1;
    for (int w = 0; w < 16; w++) bits[191 - 12 * w -: 12] = words[w];
    return bits;
  endfunction

  // An upstream restart moves the links by the same number of bits from bit
  // jump_from on, the left ones only when they follow. A later move leaves
  // the lines low for that many bits, an earlier one never sends them, and
  // frame jump_frame is broken on every moved link.
  int bit_count = 0;
  int jump_from = -1;
  int jump_frame = FRAMES;

  function automatic logic stream_bit(input int base, input int skew, input logic planted_link);
    int position = base - skew;
    int k = position >= 0 ? position / 192 : -1;
    logic [191:0] bits;
    if (k < 0 || k >= FRAMES) return 1'b0;
    bits = frame_bits(k, planted_link && k == plant_frame);
    return bits[191 - position % 192];
  endfunction

  logic [RIGHT_LINKS-1:0] right_pad = '0;
  logic [LEFT_LINKS-1:0]  left_pad = '0;

  always @(eclk) begin
    automatic logic silent = 1'b0;
    automatic int unmoved = bit_count - lead;
    automatic int base = unmoved;
    if (jump_from >= 0 && bit_count >= jump_from) begin
      if (move > 0 && bit_count < jump_from + move) silent = 1'b1;
      base -= move;
    end
    if (phase_ns <= left_phase_ns) begin
      if (phase_ns > 0.0) #(phase_ns);
      drive_right(base, silent);
      if (left_phase_ns > phase_ns) #(left_phase_ns - phase_ns);
      drive_left(base, unmoved, silent);
    end else begin
      if (left_phase_ns > 0.0) #(left_phase_ns);
      drive_left(base, unmoved, silent);
      #(phase_ns - left_phase_ns);
      drive_right(base, silent);
    end
    bit_count++;
  end

  task automatic drive_right(input int base, input logic silent);
    for (int i = 0; i < RIGHT_LINKS; i++) right_pad[i] = !silent && stream_bit(base, right_skew[i], 1'b0);
  endtask

  task automatic drive_left(input int base, input int unmoved, input logic silent);
    for (int i = 0; i < LEFT_LINKS; i++)
      left_pad[i] = left_follow != 0 ? !silent && stream_bit(base, left_skew[i], plant_drop != 0 && i == 1)
                                     : stream_bit(unmoved, left_skew[i], plant_drop != 0 && i == 1);
  endtask

  // The grid places a header against its nearest boundary, so a move of
  // more than 96 bits later is one of 192 less than that earlier.
  function automatic int grid_move();
    return ((move % 192) + 192 + 96) % 192 - 96;
  endfunction

  // Pin bit at which frame k of a link with this skew starts
  function automatic int header_bit(input int k, input int skew, input logic moved);
    return lead + 192 * k + skew + (moved && jump_from >= 0 && k > jump_frame ? move : 0);
  endfunction

  // RESETS
  logic reset = 1'b1;
  logic left_reset = 1'b1;
  logic offset_reset = 1'b1;
  logic processing_reset = 1'b1;

  // RIGHT SIDE
  logic [5:0] grid_cycle;
  logic [17:0][5:0] link_cycle;
  logic [17:0][7:0] link_index;
  logic [1:0] grid_bit;
  logic [7:0] grid_index;
  logic [7:0] grid_index_gray;
  logic [RIGHT_LINKS-1:0]       strobe, right_locked, right_window_miss, right_write_enable;
  logic [RIGHT_LINKS-1:0][8:0]  position;
  logic [RIGHT_LINKS-1:0][1:0]  header_skip;
  logic [RIGHT_LINKS-1:0][4:0]  right_write_address;
  logic [RIGHT_LINKS-1:0][35:0] right_write_data;
  logic [RIGHT_LINKS-1:0][1:0]  right_event_locked, right_event_outside;
  logic [RIGHT_LINKS-1:0][7:0]  right_index;
  logic [RIGHT_LINKS-1:0]       right_in_window;

  for (genvar i = 0; i < RIGHT_LINKS; i++) begin : g_right
    logic [3:0] data;
    logic load_n, move_tap, direction, limit;
    logic [1:0] state, skip;
    logic [6:0] tap;
    logic [2:0] count_toggle;
    logic [7:0] event_index;

    link_rx #(.DELAY_VALUE(64)) pins (
      .pad(right_pad[i]), .eclk(eclk), .sclk(sclk), .reset(io_reset),
      .delay_load_n(load_n), .delay_move(move_tap), .delay_direction(direction),
      .delay_limit(limit), .data(data)
    );
    link_receiver receiver (
      .clock(sclk), .reset(reset), .data(data),
      .delay_load_n(load_n), .delay_move(move_tap), .delay_direction(direction),
      .grid_cycle(link_cycle[i]), .grid_bit(grid_bit), .grid_index(link_index[i]), .realign(1'b0),
      .write_enable(right_write_enable[i]), .write_address(right_write_address[i]),
      .write_data(right_write_data[i]),
      .state(state), .tap(tap), .skip(skip), .locked(right_locked[i]),
      .header_strobe(strobe[i]), .header_position(position[i]), .header_skip(header_skip[i]),
      .window_miss(right_window_miss[i]), .event_locked(right_event_locked[i]),
      .event_outside(right_event_outside[i]), .count_toggle(count_toggle), .event_index(event_index)
    );

    assign right_index[i] = event_index;
    assign right_in_window[i] = receiver.in_window;
  end

  // LEFT SIDE
  logic [5:0] left_grid_cycle;
  logic [17:0][5:0] left_link_cycle;
  logic [17:0][7:0] left_link_index;
  logic [1:0][1:0] left_grid_bit;
  logic [7:0] left_grid_index;
  logic [LEFT_LINKS-1:0]       left_locked, left_window_miss, left_write_enable;
  logic [LEFT_LINKS-1:0][4:0]  left_write_address;
  logic [LEFT_LINKS-1:0][35:0] left_write_data;
  logic [LEFT_LINKS-1:0][1:0]  left_event_locked, left_event_outside;
  logic [LEFT_LINKS-1:0]       left_strobe, left_in_window;
  logic [LEFT_LINKS-1:0][7:0]  left_index;
  logic [LEFT_LINKS-1:0][8:0]  left_position;

  grid_follower follower (
    .clock(left_sclk), .reset(left_reset), .index_gray(grid_index_gray), .grid_bit(grid_bit),
    .grid_cycle(left_grid_cycle), .link_cycle(left_link_cycle), .link_index(left_link_index), .grid_bit_local(left_grid_bit),
    .grid_index(left_grid_index)
  );

  for (genvar i = 0; i < LEFT_LINKS; i++) begin : g_left
    localparam int BANK = i >= 3;             // links 0-8 and 9-17
    logic [3:0] data;
    logic load_n, move_tap, direction, limit;
    logic [1:0] state, skip, header_skip;
    logic [6:0] tap;
    logic [2:0] count_toggle;
    logic [7:0] event_index;
    logic strobe;
    logic [8:0] position;

    link_rx #(.DELAY_VALUE(64)) pins (
      .pad(left_pad[i]), .eclk(left_eclk), .sclk(left_sclk), .reset(io_reset),
      .delay_load_n(load_n), .delay_move(move_tap), .delay_direction(direction),
      .delay_limit(limit), .data(data)
    );
    link_receiver #(.LEVEL_WRAP(92), .WINDOW_EARLY(-16)) receiver (
      .clock(left_sclk), .reset(left_reset), .data(data),
      .delay_load_n(load_n), .delay_move(move_tap), .delay_direction(direction),
      .grid_cycle(left_link_cycle[left_link[i]]), .grid_bit(left_grid_bit[BANK]), .grid_index(left_link_index[left_link[i]]),
      .realign(1'b0),
      .write_enable(left_write_enable[i]), .write_address(left_write_address[i]),
      .write_data(left_write_data[i]),
      .state(state), .tap(tap), .skip(skip), .locked(left_locked[i]),
      .header_strobe(strobe), .header_position(position), .header_skip(header_skip),
      .window_miss(left_window_miss[i]), .event_locked(left_event_locked[i]),
      .event_outside(left_event_outside[i]), .count_toggle(count_toggle), .event_index(event_index)
    );

    assign left_strobe[i] = strobe;
    assign left_index[i] = event_index;
    assign left_position[i] = position;
    assign left_in_window[i] = receiver.in_window;
  end

  // GRID
  // The left levels pass synchronizers and the right ones one register, as
  // at the top level.
  logic [35:0][1:0] event_locked, event_outside;
  logic [17:0][1:0] left_locked_wide, left_outside_wide, left_locked_sync, left_outside_sync;
  logic [RIGHT_LINKS-1:0][1:0] right_locked_taken, right_outside_taken;
  logic marker_toggle;
  logic [7:0] marker_index;
  logic [3:0] frame_due;
  logic restarted, acquired, provisional;
  logic [15:0] acquisitions;
  logic [RIGHT_LINKS-1:0][9:0] offsets;

  always_comb begin
    left_locked_wide = '0;
    left_outside_wide = '0;
    for (int i = 0; i < LEFT_LINKS; i++) begin
      left_locked_wide[left_link[i]] = left_event_locked[i];
      left_outside_wide[left_link[i]] = left_event_outside[i];
    end
  end

  sync_level #(.WIDTH(36)) locked_sync (.clock(sclk), .in(left_locked_wide), .out(left_locked_sync));
  sync_level #(.WIDTH(36)) outside_sync (.clock(sclk), .in(left_outside_wide), .out(left_outside_sync));

  always @(posedge sclk) begin
    right_locked_taken <= right_event_locked;
    right_outside_taken <= right_event_outside;
  end

  assign event_locked = {18'd0, right_locked_taken, left_locked_sync};
  assign event_outside = {18'd0, right_outside_taken, left_outside_sync};

  event_grid grid (
    .clock(sclk), .reset(reset), .offset_reset(offset_reset),
    .header_strobe(strobe), .header_position(position), .header_skip(header_skip),
    .event_locked(event_locked), .event_outside(event_outside), .link_mask('0),
    .offset_write(1'b0), .offset_link(4'd0), .offset_value(10'd0), .offsets(offsets),
    .grid_cycle(grid_cycle), .link_cycle(link_cycle), .link_index(link_index), .grid_bit(grid_bit), .grid_index(grid_index),
    .grid_index_gray(grid_index_gray), .marker_toggle(marker_toggle), .marker_index(marker_index),
    .frame_due(frame_due), .restarted(restarted), .acquired(acquired), .provisional(provisional),
    .acquisitions(acquisitions)
  );

  // CHECKS
  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // RE-ACQUISITION
  // first_new is the index of the interval in which the grid moves, the
  // first event sent at the new reference and the last judged on the old one.
  int restarts = 0;
  int first_new = -1;
  realtime first_acquisition = 0.0;
  logic capture_index = 1'b0;
  realtime restart_time = 0.0;
  int restart_old_cycle = 0;

  always @(posedge sclk) begin
    if (capture_index) begin
      first_new = int'(grid_index);
      capture_index = 1'b0;
      $display("re-acquisition: grid moved at %.1f ns from cycle %0d to %0d, index %0d, grid bit %0d",
               restart_time, restart_old_cycle, grid_cycle, first_new, grid_bit);
    end
    if (restarted) begin
      restarts++;
      if (restarts == 1) first_acquisition = $realtime;
      if (restarts == 2) begin
        capture_index = 1'b1;
        restart_time = $realtime;
        restart_old_cycle = int'(grid_cycle);
      end
    end
  end

  function automatic int index_distance(input int index, input int from);
    return int'(signed'(8'(index - from)));
  endfunction

  // Grid labels: index = frame + label on the reference link, before and after the move
  int label_old = -1;
  int label_new = -1;
  int reference_position [256] = '{default: -1000};

  always @(posedge sclk) begin
    if (right_write_enable[REFERENCE] && right_write_address[REFERENCE][2:0] == 3'd4
        && right_write_data[REFERENCE][15] && right_write_data[REFERENCE][14]) begin
      automatic int index = int'(right_write_data[REFERENCE][35:28]);
      automatic int frame = int'(12'(right_write_data[REFERENCE][27:16] - 12'h0A5));
      automatic int bits = int'(signed'(right_write_data[REFERENCE][11:0]));
      reference_position[index] = bits;
      if (label_old < 0 && restarts >= 1 && $realtime > first_acquisition + 400.0 && bits >= -1 && bits <= 1)
        label_old = (index - frame) & 255;
      if (label_new < 0 && first_new >= 0 && index_distance(index, first_new) >= 1) begin
        label_new = (index - frame) & 255;
        if (bits < -1 || bits > 1)
          fail($sformatf("reference link at %0d bits in the first event after the move", bits));
        if (plant_drop != 0) begin
          plant_frame = (first_new + 3 - label_new) & 255;
          $display("planted CRC failure on link %0d in frame %0d, index %0d", left_link[1], plant_frame,
                   8'(first_new + 3));
        end
      end
    end
  end

  // PROCESSING READS
  // The status entry is read at event_start from the slot of the expected
  // index, as the tower store does, and is taken one cycle later.
  logic event_start;
  logic [7:0] expected_index;
  logic read_taken = 1'b0;
  logic [7:0] read_index;
  logic [LEFT_LINKS-1:0][35:0] read_data;

  event_marker marker (
    .clock(processing_clock), .reset(processing_reset), .marker_toggle(marker_toggle),
    .marker_index(marker_index), .event_start(event_start), .expected_index(expected_index)
  );

  // A planted missing entry is written into the buffer in a free cycle of
  // the receiver's write port, after the good status of the first event
  // judged on the new grid.
  logic [LEFT_LINKS-1:0]       buffer_write_enable;
  logic [LEFT_LINKS-1:0][4:0]  buffer_write_address;
  logic [LEFT_LINKS-1:0][35:0] buffer_write_data;
  logic plant_pending = 1'b0;
  logic plant_done = 1'b0;
  localparam int PLANTED = 4;

  always_comb begin
    buffer_write_enable = left_write_enable;
    buffer_write_address = left_write_address;
    buffer_write_data = left_write_data;
    if (plant_pending && !left_write_enable[PLANTED]) begin
      buffer_write_enable[PLANTED] = 1'b1;
      buffer_write_address[PLANTED] = {2'(first_new + 1), 3'd4};
      buffer_write_data[PLANTED] = {8'(first_new + 1), 28'd0};
    end
  end

  always @(posedge left_sclk) begin
    if (plant_pending && !left_write_enable[PLANTED]) begin
      plant_pending <= 1'b0;
      plant_done <= 1'b1;
    end
    if (plant_missing != 0 && !plant_done && !plant_pending && first_new >= 0 && left_write_enable[PLANTED]
        && left_write_address[PLANTED][2:0] == 3'd4 && left_write_data[PLANTED][15:13] == 3'b111
        && int'(left_write_data[PLANTED][35:28]) == ((first_new + 1) & 255))
      plant_pending <= 1'b1;
  end

  for (genvar i = 0; i < LEFT_LINKS; i++) begin : g_buffer
    deskew_buffer buffer (
      .write_clock(left_sclk), .write_enable(buffer_write_enable[i]), .write_address(buffer_write_address[i]),
      .write_data(buffer_write_data[i]), .read_clock(processing_clock), .read_enable(event_start),
      .read_address({expected_index[1:0], 3'd4}), .read_data(read_data[i])
    );
  end

  typedef struct {
    realtime time_ns;
    int index;
    logic [LEFT_LINKS-1:0][35:0] status;
  } read_t;

  read_t reads [$];
  logic [LEFT_LINKS-1:0][255:0] unread = '0;   // good entry written, not yet read

  always @(posedge processing_clock) begin
    read_taken <= event_start;
    read_index <= expected_index;
    if (event_start)
      for (int i = 0; i < LEFT_LINKS; i++) unread[i][expected_index] = 1'b0;
    if (read_taken) reads.push_back('{$realtime, int'(read_index), read_data});
  end

  // MISSING ENTRY OVER A GOOD ONE
  // A missing entry that lands on a good status of its own index before that
  // index is read is reported with both grids' positions.
  logic [LEFT_LINKS-1:0][3:0][35:0] slot_entry = '0;

  function automatic string grids();
    return $sformatf("left grid cycle %0d index %0d, right grid cycle %0d index %0d, %.1f right cycles after the move",
                     left_grid_cycle, left_grid_index, grid_cycle, grid_index,
                     first_new >= 0 ? ($realtime - restart_time) / (4.0 * BIT_NS) : -1.0);
  endfunction

  always @(posedge left_sclk) begin
    for (int i = 0; i < LEFT_LINKS; i++)
      if (buffer_write_enable[i] && buffer_write_address[i][2:0] == 3'd4) begin
        automatic logic [1:0] slot = buffer_write_address[i][4:3];
        automatic logic [35:0] entry = buffer_write_data[i];
        automatic logic [7:0] index = entry[35:28];
        if (entry[27:0] == '0 && slot_entry[i][slot][15:13] == 3'b111 && slot_entry[i][slot][35:28] == index
            && unread[i][index])
          fail($sformatf("link %0d: missing entry of index %0d written over its good status before the read at %.1f ns, %s",
                         left_link[i], index, $realtime, grids()));
        slot_entry[i][slot] = entry;
        unread[i][index] = entry[15:13] == 3'b111;
      end
  end

  // LEFT GRID COPIES
  // Every receiver's copy of the left grid equals the follower's own
  always @(posedge left_sclk)
    for (int copy = 0; copy < 18; copy++)
      if (left_link_cycle[copy] !== (copy == 5 && copy_fault != 0 ? left_grid_cycle ^ 6'd2 : left_grid_cycle)
          || left_link_index[copy] !== left_grid_index)
        fail($sformatf("left copy %0d has cycle %0d and index %0d, follower cycle %0d and index %0d",
                       copy, left_link_cycle[copy], left_link_index[copy], left_grid_cycle, left_grid_index));

  // LINK COUNTS
  // The counts that each decision reads hold exactly the Locked headers of
  // its own event, and those of them outside their windows, whatever their
  // position and side. A left header from 92 bits on belongs to the next
  // event. Indices within two of a restart are left out, since the headers
  // around it are placed on either grid.
  localparam logic [2:0] PREPARE = 3'd4;      // the grid's pass state that reads the counts

  logic right_header_locked [RIGHT_LINKS][256];
  logic right_header_outside [RIGHT_LINKS][256];
  logic left_header_locked [LEFT_LINKS][256];
  logic left_header_outside [LEFT_LINKS][256];
  logic [255:0] near_restart = '0;
  logic [7:0] collect_index = '0;
  int count_checks = 0;
  int outside_checks = 0;                     // checked decisions with a link outside its window
  int count_planted = -1;

  initial begin
    foreach (right_header_locked[i, n]) begin
      right_header_locked[i][n] = 1'b0;
      right_header_outside[i][n] = 1'b0;
    end
    foreach (left_header_locked[i, n]) begin
      left_header_locked[i][n] = 1'b0;
      left_header_outside[i][n] = 1'b0;
    end
  end

  always @(posedge sclk)
    for (int i = 0; i < RIGHT_LINKS; i++)
      if (strobe[i]) begin
        right_header_locked[i][right_index[i]] = 1'b1;
        right_header_outside[i][right_index[i]] = !right_in_window[i];
      end

  always @(posedge left_sclk)
    for (int i = 0; i < LEFT_LINKS; i++)
      if (left_strobe[i]) begin
        automatic logic [7:0] index = left_index[i] + 8'(signed'(left_position[i]) >= 92);
        left_header_locked[i][index] = 1'b1;
        left_header_outside[i][index] = !left_in_window[i];
      end

  always @(posedge sclk) begin
    if (restarted)
      for (int step = -2; step <= 2; step++) near_restart[8'(int'(grid_index) + step)] = 1'b1;
    if (!reset && grid.pass == PREPARE && !near_restart[collect_index]) begin
      automatic int locked_links = 0;
      automatic int outside_links = 0;
      for (int i = 0; i < RIGHT_LINKS; i++) begin
        locked_links += int'(right_header_locked[i][collect_index]);
        outside_links += int'(right_header_outside[i][collect_index]);
      end
      for (int i = 0; i < LEFT_LINKS; i++) begin
        locked_links += int'(left_header_locked[i][collect_index]);
        outside_links += int'(left_header_outside[i][collect_index]);
      end
      if (plant_count != 0 && count_planted < 0 && restarts == 1 && outside_links == 0) begin
        count_planted = int'(collect_index);
        outside_links++;
      end
      count_checks++;
      if (outside_links != 0) outside_checks++;
      if (int'(grid.locked_taken) != locked_links || int'(grid.outside_taken) != outside_links)
        fail($sformatf("link counts of index %0d: %0d Locked and %0d outside, its headers give %0d and %0d",
                       collect_index, grid.locked_taken, grid.outside_taken, locked_links, outside_links));
    end
    if (grid.collect) begin
      collect_index <= grid_index;
      for (int i = 0; i < RIGHT_LINKS; i++) begin
        right_header_locked[i][8'(grid_index + 8'd2)] = 1'b0;
        right_header_outside[i][8'(grid_index + 8'd2)] = 1'b0;
      end
      for (int i = 0; i < LEFT_LINKS; i++) begin
        left_header_locked[i][8'(grid_index + 8'd2)] = 1'b0;
        left_header_outside[i][8'(grid_index + 8'd2)] = 1'b0;
      end
    end
  end

  // WATCHDOG PASSES
  // Passes of the left receivers' watchdog cycle per index, for the record
  int watchdog_passes [2][256];
  initial foreach (watchdog_passes[b, n]) watchdog_passes[b][n] = 0;

  always @(posedge left_sclk)
    if (!left_reset)
      for (int b = 0; b < 2; b++)
        if (left_link_cycle[9 * b] == 6'd10) begin
          watchdog_passes[b][left_grid_index]++;
          if (first_new >= 0 && index_distance(int'(left_grid_index), first_new) >= -1
              && index_distance(int'(left_grid_index), first_new) <= 2 && watchdog_passes[b][left_grid_index] > 1)
            $display("second watchdog pass of index %0d, bank %0d, at %.1f ns, %s", left_grid_index, 6 + b,
                     $realtime, grids());
        end

  // EXPECTED STATUS
  // Left-side decisions are exact outside the guard bands, and either
  // outcome is allowed inside them.
  typedef enum int {REJECT, ACCEPT, EITHER} decision_t;

  function automatic decision_t window(input int bits);
    if (bits > -12 && bits < 24) return ACCEPT;
    if (bits < -20 || bits > 32) return REJECT;
    return EITHER;
  endfunction

  // The frame that a link carries in the interval of a reference, and its
  // header against that reference
  function automatic void placed(input int reference, input int skew, output int frame, output int bits);
    frame = -1;
    bits = 0;
    for (int k = (reference - lead) / 192 - 2; k <= (reference - lead) / 192 + 2; k++)
      if (k >= 0 && k < FRAMES && !(left_follow != 0 && k == jump_frame)
          && header_bit(k, skew, left_follow != 0) - reference >= -96
          && header_bit(k, skew, left_follow != 0) - reference < 96) begin
        frame = k;
        bits = header_bit(k, skew, left_follow != 0) - reference;
      end
  endfunction

  int checked [LEFT_LINKS];
  int accepted_checks [LEFT_LINKS];
  int open_checks = 0;

  task automatic check_read(input read_t read);
    automatic int step = first_new >= 0 ? index_distance(read.index, first_new) : -1000;
    automatic int old_reference = lead + 192 * ((read.index - label_old) & 255);
    automatic int new_reference = lead + move + 192 * ((read.index - label_new) & 255);
    for (int i = 0; i < LEFT_LINKS; i++) begin
      automatic logic [35:0] status = read.status[i];
      automatic logic good = int'(status[35:28]) == read.index && status[15:13] == 3'b111;
      automatic int frame, bits, other_bits, reported;
      automatic decision_t expected;
      automatic string label = step > -1000 ? $sformatf("index %0d (%0d from the first at the new reference)", read.index, step)
                                            : $sformatf("index %0d (before the move)", read.index);
      // The header of the second interval after the move is judged on the
      // old grid when it starts less than 6 bits after the new reference, on
      // the new grid from 16 bits on, and either way in between.
      other_bits = 1000;
      if (step <= 0) begin
        placed(old_reference, left_skew[i], frame, bits);
        expected = window(bits);
      end else begin
        placed(new_reference, left_skew[i], frame, bits);
        expected = window(bits);
        if (step == 1 && frame >= 0 && bits < 16) begin
          automatic int bits_old = header_bit(frame, left_skew[i], left_follow != 0) - old_reference;
          if (bits < 6) begin
            bits = bits_old;
            expected = window(bits);
          end else if (window(bits_old) != expected) begin
            expected = EITHER;
          end else begin
            other_bits = bits_old;
          end
        end
      end
      if (frame < 0) begin
        fail($sformatf("link %0d, %s: no whole frame near the reference, so the read cannot be checked", left_link[i], label));
        continue;
      end
      checked[i]++;
      if (expected == EITHER) begin
        open_checks++;
      end else if (expected == ACCEPT) begin
        accepted_checks[i]++;
        reported = int'(signed'(status[11:0]));
        if (!good || status[27:16] != 12'(frame + 12'h0A5)
            || ((reported < bits - 8 || reported > bits + 8) && (reported < other_bits - 8 || reported > other_bits + 8)))
          fail($sformatf("link %0d, %s at %.1f ns: status index %0d, number %03h, CRC %0b, Locked %0b, in window %0b, position %0d; expected good with frame %0d (number %03h) at %0d bits",
                         left_link[i], label, read.time_ns, status[35:28], status[27:16], status[15], status[14],
                         status[13], signed'(status[11:0]), frame, 12'(frame + 12'h0A5), bits));
      end else if (good) begin
        fail($sformatf("link %0d, %s at %.1f ns: status good (number %03h, position %0d), expected not good, frame %0d at %0d bits",
                       left_link[i], label, read.time_ns, status[27:16], signed'(status[11:0]), frame, bits));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (10) @(posedge eclk);
    offset_reset = 1'b0;
    repeat (10) @(posedge eclk);
    io_reset = 1'b0;
    repeat (8) @(posedge sclk);
    reset = 1'b0;
    processing_reset = 1'b0;
    @(posedge left_sclk);
    left_reset = 1'b0;

    // The specification times the move against the headers only for moves
    // of less than 76 bits.
    if (left_follow == 0 && (grid_move() >= 76 || grid_move() <= -76)) begin
      $display("FAIL tb_left_reacquisition left links that keep the old timing are checked only for moves of less than 76 bits");
      $finish;
    end

    wait (acquired);
    @(posedge sclk);
    jump_frame = (bit_count - lead) / 192 + 20;
    jump_from = lead + 192 * jump_frame + 96;
    if (move < 0) $display("upstream restart %0d bits earlier from frame %0d", -move, jump_frame);
    else          $display("upstream restart %0d bits later from frame %0d", move, jump_frame);

    wait (bit_count > lead + 192 * (FRAMES - 2));

    if (restarts != 2 || acquisitions != 16'd2) fail($sformatf("%0d restarts, %0d acquisitions", restarts, acquisitions));
    if (provisional) fail("provisional reference with every link Locked");
    if (label_old < 0 || label_new < 0 || first_new < 0)
      fail($sformatf("grid labels not found (before %0d, after %0d, first index %0d)", label_old, label_new, first_new));
    else begin
      automatic int earlier_reads = 0;
      automatic logic [AFTER+BEFORE:0] seen = '0;
      foreach (reads[r]) begin
        automatic int step = index_distance(reads[r].index, first_new);
        automatic int frame = (reads[r].index - label_old) & 255;
        if (reads[r].time_ns < restart_time && reads[r].time_ns > first_acquisition + 8 * 192 * BIT_NS
            && frame < jump_frame - 1 && step < -BEFORE) begin
          check_read(reads[r]);
          earlier_reads++;
        end else if (reads[r].time_ns > restart_time && step >= -BEFORE && step <= AFTER) begin
          check_read(reads[r]);
          seen[step + BEFORE] = 1'b1;
        end else if (reads[r].time_ns < restart_time && step >= -BEFORE && step <= 0) begin
          check_read(reads[r]);
          seen[step + BEFORE] = 1'b1;
        end
      end
      if (earlier_reads < 8) fail($sformatf("only %0d reads checked before the move", earlier_reads));
      for (int step = -BEFORE; step <= AFTER; step++)
        if (step == 0 && !seen[BEFORE] && reference_position[8'(first_new - 1)] >= 0)
          fail($sformatf("the grid moved later (reference link at %0d bits in index %0d), but index %0d, in which it moved, was never read",
                         reference_position[8'(first_new - 1)], 8'(first_new - 1), 8'(first_new)));
        else if (step != 0 && !seen[step + BEFORE])
          fail($sformatf("index %0d (%0d from the first at the new reference) was never read", 8'(first_new + step), step));
      if (reference_position[8'(first_new - 1)] == -1000)
        fail($sformatf("no status of the reference link in index %0d", 8'(first_new - 1)));
      $display("reference link at %0d bits against the old grid in index %0d, pin move %0d bits",
               reference_position[8'(first_new - 1)], 8'(first_new - 1), grid_move());
      if (reference_position[8'(first_new - 1)] < 0 && seen[BEFORE])
        fail($sformatf("index %0d was read although the grid moved earlier", 8'(first_new)));
      foreach (reads[r])
        if (reads[r].time_ns > restart_time && index_distance(reads[r].index, first_new) inside {[0:1]})
          for (int i = 0; i < LEFT_LINKS; i++)
            $display("read of index %0d, link %0d: index %0d, CRC %0b, Locked %0b, in window %0b, position %0d",
                     reads[r].index, left_link[i], reads[r].status[i][35:28], reads[r].status[i][15],
                     reads[r].status[i][14], reads[r].status[i][13], signed'(reads[r].status[i][11:0]));
      for (int step = -1; step <= 2; step++)
        $display("watchdog passes of index %0d: bank 6 %0d, bank 7 %0d", 8'(first_new + step),
                 watchdog_passes[0][8'(first_new + step)], watchdog_passes[1][8'(first_new + step)]);
    end
    for (int i = 0; i < LEFT_LINKS; i++) begin
      $display("link %0d, skew %0d bits: %0d reads checked, %0d expected good", left_link[i], left_skew[i],
               checked[i], accepted_checks[i]);
      if (checked[i] < 20) fail($sformatf("only %0d reads of link %0d checked", checked[i], left_link[i]));
    end
    if (open_checks != 0) $display("%0d reads in a guard band or the open band, either outcome taken", open_checks);
    if (plant_drop != 0 && plant_frame < 0) fail("the planted CRC failure was not placed");
    if (plant_missing != 0 && !plant_done) fail("the planted missing entry was not written");
    if (plant_count != 0 && count_planted < 0) fail("the planted link count was not placed");
    $display("link counts of %0d decisions checked, %0d of them with links outside their windows", count_checks,
             outside_checks);
    if (count_checks < 60) fail($sformatf("link counts of only %0d decisions checked", count_checks));

    if (errors == 0)
      $display("PASS tb_left_reacquisition move %0d bits, phase %.2f ns, left skew %.2f ns", move, phase_ns, left_skew_ns);
    else
      $display("FAIL tb_left_reacquisition move %0d bits, %0d errors", move, errors);
    $finish;
  end

endmodule
