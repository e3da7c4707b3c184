// Spy buffer of 64 consecutive events, written by the processing clock and read by the host.
module spy_buffer
  import salado_pkg::COLUMNS, salado_pkg::TOWER_WIDTH, salado_pkg::WORD_WIDTH, salado_pkg::FRAME_WORDS,
         salado_pkg::tower_address;
#(
  parameter int STREAMS = salado_pkg::STREAMS,    // energy sums' tower streams
  parameter int GROUPS = salado_pkg::STREAM_GROUPS
) (
  input  logic clock,                             // processing
  input  logic reset,
  input  logic event_start,
  input  logic arm,
  input  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower,
  input  logic [3:0] tower_group,
  input  logic tower_valid,
  input  logic [COLUMNS-1:0] link_good,
  input  logic [11:0] event_number,
  input  logic frame_ready,
  input  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word,
  output logic armed,
  output logic frozen,
  output logic [11:0] first_event_number,

  input  logic read_clock,                        // ethernet
  input  logic read_enable,
  input  logic [13:0] read_address,               // 256 event + word
  output logic [31:0] read_data,
  output logic read_frozen
);

  localparam int EVENTS = 64;
  localparam int TRIPLES = STREAMS / 3;           // three towers per 36-bit word
  localparam int LANES = STREAMS / 2;             // two towers per register word
  localparam int ENTRIES = 8;                     // per event in a 512-word block RAM
  localparam int TAIL_GROUPS = GROUPS - ENTRIES;  // per triple, in the shared tail memory
  localparam int TAILS = TRIPLES / 2;
  localparam int SPARE_TRIPLES = 8;               // 48 bits of mask and number

  // Every triple keeps eight groups in a memory of its own and the other four
  // in a tail memory shared with its neighbour, so the layout holds only for
  // this stream count.
  if (STREAMS != 3 * TRIPLES || TRIPLES != 12 || GROUPS != 12 || 2 * TAIL_GROUPS != ENTRIES) begin : layout
    $error("spy_buffer: the memory layout needs 36 streams in 12 groups");
  end

  // CAPTURE CONTROL
  // Frames are due 48 cycles after their event_start, so up to two events
  // wait for their frames. pending[0] is the oldest, as {captured, slot}.
  logic [6:0] started;                            // events begun since the arm
  logic capturing;
  logic [5:0] event_slot;
  logic [1:0] pending_count;
  logic [1:0][6:0] pending;
  logic frame_writing;
  logic [2:0] frame_entry;
  logic [ENTRIES-1:0] frame_select;               // one-hot frame_entry
  logic [5:0] frame_slot;
  logic capture_next;
  logic [6:0] pending_entry;
  logic pending_pop;
  logic [1:0][6:0] pending_kept;
  logic frame_last;

  // An arm in the cycle of event_start captures that event, because the
  // tower store starts its tower reads one cycle later.
  assign capture_next = arm || (armed && started < 7'(EVENTS));
  assign pending_entry = {capture_next, arm ? 6'd0 : started[5:0]};
  assign pending_pop = frame_ready && pending_count != 2'd0;
  assign frame_last = frame_writing && frame_entry == 3'(ENTRIES - 1);

  always_comb begin
    pending_kept = pending;
    if (arm) begin
      pending_kept[0][6] = 1'b0;
      pending_kept[1][6] = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= 1'b0;
      frozen <= 1'b0;
      started <= '0;
      capturing <= 1'b0;
      event_slot <= '0;
      pending_count <= '0;
      pending <= '0;
      frame_writing <= 1'b0;
      frame_entry <= '0;
      frame_slot <= '0;
    end else begin
      // events
      if (event_start) begin
        capturing <= capture_next;
        if (capture_next) begin
          event_slot <= pending_entry[5:0];
          started <= 7'(pending_entry[5:0]) + 7'd1;
        end
      end else if (arm) begin
        capturing <= 1'b0;
        started <= '0;
      end

      // frame queue
      pending[0] <= pending_pop ? pending_kept[1] : pending_kept[0];
      pending[1] <= pending_kept[1];
      if (event_start) begin
        if (pending_count == 2'd0 || (pending_count == 2'd1 && pending_pop)) pending[0] <= pending_entry;
        else pending[1] <= pending_entry;
      end
      pending_count <= pending_count + 2'(event_start) - 2'(pending_pop);

      // frame writer, eight cycles per event
      if (frame_writing) frame_entry <= frame_entry + 3'd1;
      if (frame_last) frame_writing <= 1'b0;
      if (pending_pop && pending_kept[0][6]) begin
        frame_writing <= 1'b1;
        frame_entry <= '0;
        frame_slot <= pending_kept[0][5:0];
      end

      // state
      if (arm) begin
        armed <= 1'b1;
        frozen <= 1'b0;
        frame_writing <= 1'b0;
      end else if (frame_last && frame_slot == 6'(EVENTS - 1)) begin
        armed <= 1'b0;
        frozen <= 1'b1;
      end
    end
  end

  // TOWER WRITES
  // The stream is registered once here, because the energy sums sit elsewhere
  // on the die. The spare bits of group 0 carry the good-link mask and the event
  // number, which the tower store holds from s = 7 to the next event's s = 7.
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower_held;
  logic [3:0] group_held;
  logic write_towers;
  logic [47:0] tag_held;                          // {event_number, link_good}
  logic [TRIPLES-1:0][5:0] spare_held;
  logic [TRIPLES-1:0][35:0] triple_word;

  always_ff @(posedge clock) begin
    tower_held <= tower;
    group_held <= tower_group;
    tag_held <= {event_number, link_good};
    write_towers <= !reset && !arm && capturing && tower_valid;
  end

  always_ff @(posedge clock)
    if (reset || arm) first_event_number <= '0;
    else if (write_towers && group_held == '0 && event_slot == '0) first_event_number <= tag_held[47:36];

  assign spare_held = (6 * TRIPLES)'(tag_held);

  for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_word
    assign triple_word[triple] = {spare_held[triple], tower_held[3*triple + 2], tower_held[3*triple + 1],
                                  tower_held[3*triple]};
  end

  // ADDRESS TABLES
  typedef enum logic [2:0] {ZERO, TOWERS, MASK_LOW, MASK_HIGH, NUMBER, FRAMES} kind_t;

  typedef logic [255:0][3:0] group_table_t;
  typedef logic [255:0][4:0] lane_table_t;
  typedef logic [31:0][11:0] frame_table_t;
  typedef logic [1:0][15:0][3:0] place_table_t;
  typedef logic [LANES-1:0][TRIPLES+5:0] lane_source_t;

  // Word w holds towers 2w and 2w + 1, found in group g of streams 2 lane and
  // 2 lane + 1. Both tables are built from tower_address, so the read side
  // follows the sums' stream order.
  function automatic group_table_t build_group_table();
    group_table_t result = '0;
    for (int stream = 0; stream < STREAMS; stream += 2)
      for (int group = 0; group < GROUPS; group++) result[tower_address(stream, group) / 2] = 4'(group);
    return result;
  endfunction

  function automatic lane_table_t build_lane_table();
    lane_table_t result = '0;
    for (int stream = 0; stream < STREAMS; stream += 2)
      for (int group = 0; group < GROUPS; group++) result[tower_address(stream, group) / 2] = 5'(stream / 2);
    return result;
  endfunction

  // Every tower word must be two streams of one lane, in one group, and be
  // given by exactly one lane and group
  function automatic logic pairs_split();
    int hits [STREAMS * GROUPS / 2];
    int word;
    pairs_split = 1'b0;
    foreach (hits[k]) hits[k] = 0;
    for (int stream = 0; stream < STREAMS; stream += 2)
      for (int group = 0; group < GROUPS; group++) begin
        word = tower_address(stream, group) / 2;
        if (tower_address(stream, group) % 2 != 0 || tower_address(stream + 1, group) != tower_address(stream, group) + 1)
          pairs_split = 1'b1;
        else if (word < 0 || word >= STREAMS * GROUPS / 2) pairs_split = 1'b1;
        else hits[word]++;
      end
    foreach (hits[k]) if (hits[k] != 1) pairs_split = 1'b1;
  endfunction

  if (pairs_split()) begin : pairs
    $error("spy_buffer: tower_address does not give each register word one lane of one group");
  end

  // Frame word pair p (word 224 + p) reads entries 2p / 3 and (2p + 1) / 3, as
  // {entry in memory 0, entry in memory 1, low {memory, position}, high {memory, position}}
  function automatic frame_table_t build_frame_table();
    frame_table_t result = '0;
    for (int pair = 0; pair < 3 * FRAME_WORDS / 2; pair++) begin
      int low_entry, high_entry;
      low_entry = 2 * pair / 3;
      high_entry = (2 * pair + 1) / 3;
      result[pair] = {3'((low_entry % 2 == 0 ? low_entry : high_entry) / 2),
                      3'((low_entry % 2 == 1 ? low_entry : high_entry) / 2),
                      1'(low_entry % 2), 2'(2 * pair % 3), 1'(high_entry % 2), 2'((2 * pair + 1) % 3)};
    end
    return result;
  endfunction

  // Place of group g for even and for odd triples, as {tail, index}. Even
  // triples keep groups 0 to 7 in their own memory and odd triples groups 4
  // to 11. The other four go to the shared tail memory at {g mod 4, parity}.
  function automatic place_table_t build_place_table();
    place_table_t result = '0;
    for (int parity = 0; parity < 2; parity++)
      for (int group = 0; group < GROUPS; group++) begin
        int first;
        first = parity * TAIL_GROUPS;
        if (group >= first && group < first + ENTRIES) result[parity][group] = {1'b0, 3'(group - first)};
        else result[parity][group] = {1'b1, 2'(group % TAIL_GROUPS), 1'(parity)};
      end
    return result;
  endfunction

  // Lane q's streams 2q and 2q + 1 lie in triples 2q / 3 and (2q + 1) / 3, as
  // {triple mask, low {triple parity, position}, high {triple parity, position}}
  function automatic lane_source_t build_lane_source();
    lane_source_t result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int low, high;
      low = 2 * lane;
      high = 2 * lane + 1;
      result[lane][TRIPLES+5:6] = TRIPLES'(1) << (low / 3) | TRIPLES'(1) << (high / 3);
      result[lane][5:0] = {1'(low / 3 % 2), 2'(low % 3), 1'(high / 3 % 2), 2'(high % 3)};
    end
    return result;
  endfunction

  localparam group_table_t TOWER_GROUP = build_group_table();
  localparam lane_table_t TOWER_LANE = build_lane_table();
  localparam frame_table_t FRAME_DECODE = build_frame_table();
  localparam place_table_t PLACE = build_place_table();
  localparam lane_source_t LANE_SOURCE = build_lane_source();
  localparam logic [11:0] NUMBER_DECODE = {3'((2 * FRAME_WORDS + 12) / 6), 3'd0, 3'd0, 3'((2 * FRAME_WORDS + 12) % 3)};

  // No two groups of one parity may share a place, and no group may be in
  // the tails of both parities, or a tail memory would take two writes in
  // one cycle.
  function automatic logic places_clash();
    places_clash = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (PLACE[0][group][3] && PLACE[1][group][3]) places_clash = 1'b1;
      for (int other = 0; other < group; other++)
        for (int parity = 0; parity < 2; parity++)
          if (PLACE[parity][group] == PLACE[parity][other]) places_clash = 1'b1;
    end
  endfunction

  // The OR merge needs a split pair to come from an even and an odd triple,
  // at most one of them in a tail memory.
  function automatic logic reads_clash();
    reads_clash = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      int low, high;
      low = 2 * lane / 3;
      high = (2 * lane + 1) / 3;
      if (low != high && low % 2 == high % 2) reads_clash = 1'b1;
      for (int group = 0; group < GROUPS; group++)
        if (low != high && PLACE[low % 2][group][3] && PLACE[high % 2][group][3]) reads_clash = 1'b1;
    end
  endfunction

  if (places_clash()) begin : places
    $error("spy_buffer: two groups share a place in the tower memories");
  end

  if (reads_clash()) begin : reads
    $error("spy_buffer: a tower word needs two reads of one memory");
  end

  // READ REQUEST
  (* async_reg = "true" *) logic [1:0] frozen_sync;
  (* async_reg = "true" *) logic [1:0] reset_sync;   // processing reset, seen by the ethernet side

  // The configuration leaves both domains' copies low, so the ethernet side
  // sees a known level before the first processing reset.
  initial begin
    frozen = 1'b0;
    frozen_sync = '0;
    reset_sync = '0;
  end

  // In a clock loss the processing clock stops before the reset can clear
  // frozen, so the ethernet side clears its copy itself while it sees the
  // reset. The reset is synchronized rather than used as an asynchronous
  // clear, because read_frozen feeds the request registers and the choice
  // between ethernet_reads and the decoder without a register between.
  always_ff @(posedge read_clock) begin
    reset_sync  <= {reset_sync[0], reset};
    frozen_sync <= reset_sync[1] ? '0 : {frozen_sync[0], frozen};
  end

  assign read_frozen = frozen_sync[1];

  // The address is decoded ahead of the request registers, so that only one
  // gate is left in front of the read-port controls beside the block RAMs.
  // The read address comes straight from flip-flops in the request engine.
  logic [7:0] address_word;
  logic address_towers;
  logic address_number;
  kind_t address_kind;
  logic [3:0] address_group;                      // 0 for the mask and number
  logic [4:0] address_lane;

  assign address_word = read_address[7:0];
  assign address_group = TOWER_GROUP[address_word];
  assign address_lane = TOWER_LANE[address_word];

  // A read issued while the buffer is not frozen returns zero.
  assign address_towers = read_frozen && address_word < 8'd216;
  assign address_number = read_frozen && address_word == 8'd218;

  always_comb
    if (address_towers)                                  address_kind = TOWERS;
    else if (address_number)                             address_kind = NUMBER;
    else if (!read_frozen)                               address_kind = ZERO;
    else if (address_word == 8'd216)                     address_kind = MASK_LOW;
    else if (address_word == 8'd217)                     address_kind = MASK_HIGH;
    else if (address_word >= 8'd224 && address_word < 8'd248) address_kind = FRAMES;
    else                                                 address_kind = ZERO;

  logic requested;
  logic [5:0] request_event;
  kind_t request_kind;
  logic [5:0] request_lane_source;
  logic [11:0] request_frame;
  logic [1:0][3:0] request_place;                 // even and odd triples
  logic [TRIPLES-1:0] request_triples;

  always_ff @(posedge read_clock) begin
    requested <= read_enable;
    request_event <= read_address[13:8];
    request_kind <= address_kind;
    request_lane_source <= LANE_SOURCE[address_lane][5:0];
    request_frame <= address_number ? NUMBER_DECODE : FRAME_DECODE[address_word[4:0]];
    request_place <= {PLACE[1][address_group], PLACE[0][address_group]};
    request_triples <= address_towers ? LANE_SOURCE[address_lane][TRIPLES+5:6] : '1;
  end

  // DECODE
  // The memory indices and read-port resets are registered here, so every
  // block RAM control comes straight from a flip-flop. Only the memories that
  // hold the pair keep their word. The others are cleared by their read
  // port's synchronous reset, so the towers of even and of odd triples each
  // come out of an OR. The mask and number take bits 35:30 of the group-0
  // words of triples 0 to 7, from the own memories of the even triples and
  // the tail memories of the odd ones, which all stay selected.
  logic decoded;
  logic [5:0] decode_event;
  kind_t decode_kind;
  logic [5:0] decode_lane_source;
  logic [11:0] decode_frame;
  logic [1:0][2:0] decode_index;
  logic [2:0] decode_tail_index;
  logic decode_tail_even;                         // the tail word belongs to an even triple
  logic [TRIPLES-1:0] keep_own;
  logic [TAILS-1:0] keep_tail;

  always_ff @(posedge read_clock) begin
    decoded <= requested;
    decode_event <= request_event;
    decode_kind <= request_kind;
    decode_lane_source <= request_lane_source;
    decode_frame <= request_frame;
    decode_index <= {request_place[1][2:0], request_place[0][2:0]};
    decode_tail_index <= request_place[0][3] ? request_place[0][2:0] : request_place[1][2:0];
    decode_tail_even <= request_place[0][3];
    for (int triple = 0; triple < TRIPLES; triple++)
      keep_own[triple] <= request_triples[triple] && !request_place[triple % 2][3];
    for (int tail = 0; tail < TAILS; tail++)
      keep_tail[tail] <= request_triples[2*tail] && request_place[0][3] || request_triples[2*tail + 1] && request_place[1][3];
  end

  // MEMORIES
  // The host takes read data only while the buffer is frozen, when nothing is
  // written, so the read port needs no synchronization of the data.
  logic [TRIPLES-1:0][35:0] own_data;
  logic [TAILS-1:0][35:0] tail_data;
  logic [1:0][35:0] frame_data;
  logic [1:0][3:0] write_place;                   // even and odd triples
  logic write_tail, write_tail_even;
  logic [2:0] write_tail_index;

  // A tail memory holds the even triple's groups 8 to 11 and the odd
  // triple's groups 0 to 3, so it takes at most one word per cycle.
  assign write_place = {PLACE[1][group_held], PLACE[0][group_held]};
  assign write_tail = write_place[0][3] || write_place[1][3];
  assign write_tail_even = write_place[0][3];
  assign write_tail_index = write_tail_even ? write_place[0][2:0] : write_place[1][2:0];

  for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_own
    (* ram_style = "block" *) logic [35:0] memory [EVENTS * ENTRIES];

    always_ff @(posedge clock)
      if (write_towers && !write_place[triple % 2][3])
        memory[{event_slot, write_place[triple % 2][2:0]}] <= triple_word[triple];

    always_ff @(posedge read_clock)
      if (!keep_own[triple]) own_data[triple] <= '0;
      else if (decoded)      own_data[triple] <= memory[{decode_event, decode_index[triple % 2]}];
  end

  for (genvar tail = 0; tail < TAILS; tail++) begin : g_tail
    (* ram_style = "block" *) logic [35:0] memory [EVENTS * ENTRIES];

    always_ff @(posedge clock)
      if (write_towers && write_tail)
        memory[{event_slot, write_tail_index}] <= write_tail_even ? triple_word[2*tail] : triple_word[2*tail + 1];

    always_ff @(posedge read_clock)
      if (!keep_tail[tail]) tail_data[tail] <= '0;
      else if (decoded)     tail_data[tail] <= memory[{decode_event, decode_tail_index}];
  end

  // Frame entry e holds concatenated frame words 3e to 3e + 2, link 0 first,
  // and lies in frame memory e mod 2. Both memories write in the same cycle.
  // The AND-OR on a one-hot select takes fewer LUTs than an indexed mux.
  logic [3*FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_flat;
  logic [1:0][35:0] frame_pair;

  assign frame_flat = frame_word;

  always_ff @(posedge clock) frame_select <= frame_writing && !frame_last ? frame_select << 1 : ENTRIES'(1);

  always_comb begin
    frame_pair = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      frame_pair |= frame_flat[6*entry +: 6] & {72{frame_select[entry]}};
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_frame
    (* ram_style = "block" *) logic [35:0] memory [EVENTS * ENTRIES];

    always_ff @(posedge clock)
      if (frame_writing) memory[{frame_slot, frame_entry}] <= frame_pair[parity];

    always_ff @(posedge read_clock)
      if (decoded) frame_data[parity] <= memory[{decode_event, decode_frame[11-3*parity -: 3]}];
  end

  // READ PIPELINE
  // The block RAM outputs go straight into flip-flops, because the
  // clock-to-output delay leaves too little of the ethernet cycle for logic.
  // A second rank follows, so that the first can stay beside its block RAM
  // when the merge logic is placed far away. The OR over the triples and
  // the choice of frame memory are registered ahead of the final
  // multiplexers, which splits the longest path of the read side.
  logic fetched;
  kind_t fetch_kind;
  logic [5:0] fetch_lane_source;
  logic [5:0] fetch_frame;
  logic fetch_tail_even;

  always_ff @(posedge read_clock) begin
    fetched <= decoded;
    fetch_kind <= decode_kind;
    fetch_lane_source <= decode_lane_source;
    fetch_frame <= decode_frame[5:0];
    fetch_tail_even <= decode_tail_even;
  end

  logic caught;
  kind_t caught_kind;
  logic [5:0] caught_lane_source;
  logic [5:0] caught_frame;
  logic caught_tail_even;
  logic [TRIPLES-1:0][35:0] own_caught;
  logic [TAILS-1:0][35:0] tail_caught;
  logic [1:0][35:0] frame_caught;

  always_ff @(posedge read_clock) begin
    caught <= fetched;
    caught_kind <= fetch_kind;
    caught_lane_source <= fetch_lane_source;
    caught_frame <= fetch_frame;
    caught_tail_even <= fetch_tail_even;
    own_caught <= own_data;
    tail_caught <= tail_data;
    frame_caught <= frame_data;
  end

  logic held;
  kind_t held_kind;
  logic [5:0] held_lane_source;
  logic [5:0] held_frame;
  logic held_tail_even;
  logic [TRIPLES-1:0][35:0] own_held;
  logic [TAILS-1:0][35:0] tail_held;
  logic [1:0][35:0] frame_held;

  always_ff @(posedge read_clock) begin
    held <= caught;
    held_kind <= caught_kind;
    held_lane_source <= caught_lane_source;
    held_frame <= caught_frame;
    held_tail_even <= caught_tail_even;
    own_held <= own_caught;
    tail_held <= tail_caught;
    frame_held <= frame_caught;
  end

  // MERGE
  // At most one tail memory kept its word, which belongs to the even triple
  // for groups 8 to 11 and to the odd triple for groups 0 to 3.
  logic [2:0][TOWER_WIDTH-1:0] tail_towers;
  logic [1:0][2:0][TOWER_WIDTH-1:0] side_towers;   // OR over even and over odd triples
  logic [47:0] read_spare;

  always_comb begin
    tail_towers = '0;
    for (int tail = 0; tail < TAILS; tail++) tail_towers |= tail_held[tail][29:0];
    side_towers[0] = held_tail_even ? tail_towers : '0;
    side_towers[1] = held_tail_even ? '0 : tail_towers;
    for (int triple = 0; triple < TRIPLES; triple++) side_towers[triple % 2] |= own_held[triple][29:0];
    for (int triple = 0; triple < SPARE_TRIPLES; triple++)
      read_spare[6*triple +: 6] = PLACE[triple % 2][0][3] ? tail_held[triple / 2][35:30] : own_held[triple][35:30];
  end

  logic merged;
  kind_t merged_kind;
  logic [5:0] merged_lane_source;
  logic [3:0] merged_frame;                        // word positions of the low and high words
  logic [1:0][2:0][TOWER_WIDTH-1:0] merged_towers;
  logic [47:0] merged_spare;
  logic [2:0][WORD_WIDTH-1:0] low_words, high_words;

  always_ff @(posedge read_clock) begin
    merged <= held;
    merged_kind <= held_kind;
    merged_lane_source <= held_lane_source;
    merged_frame <= {held_frame[4:3], held_frame[1:0]};
    merged_towers <= side_towers;
    merged_spare <= read_spare;
    low_words <= frame_held[held_frame[5]];
    high_words <= frame_held[held_frame[2]];
  end

  // SELECTION AND OUTPUT
  logic [TOWER_WIDTH-1:0] tower_low, tower_high;
  logic [WORD_WIDTH-1:0] frame_low, frame_high;

  assign tower_low = merged_towers[merged_lane_source[5]][merged_lane_source[4:3]];
  assign tower_high = merged_towers[merged_lane_source[2]][merged_lane_source[1:0]];
  assign frame_low = low_words[merged_frame[3:2]];
  assign frame_high = high_words[merged_frame[1:0]];

  always_ff @(posedge read_clock)
    if (merged)
      case (merged_kind)
        TOWERS:    read_data <= {6'd0, tower_high, 6'd0, tower_low};
        MASK_LOW:  read_data <= merged_spare[31:0];
        MASK_HIGH: read_data <= {28'd0, merged_spare[35:32]};
        NUMBER:    read_data <= {4'd0, frame_high, 4'd0, merged_spare[47:36]};
        FRAMES:    read_data <= {4'd0, frame_high, 4'd0, frame_low};
        default:   read_data <= '0;
      endcase

endmodule
