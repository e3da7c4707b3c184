// Spy buffer alone, fed on the core's event schedule and read by a host on its own clock.
`timescale 1ns/1ps

module tb_spy_buffer;
  import salado_pkg::*;

  localparam int GROUPS = STREAM_GROUPS;
  localparam int SPY_FIRST = STREAM_FIRST + 1;    // group 0 leaves the energy sums at s = 13
  localparam int CAPTURED = 64;                   // events in one capture
  localparam int INTERVAL = 32;                   // processing cycles per event
  localparam int EVENT_WORDS = 256;
  localparam int SPY_WORDS = CAPTURED * EVENT_WORDS;
  localparam int READ_LATENCY = 7;                // ethernet cycles
  localparam real MARGIN = 0.2;                   // ns either side of a clock edge

  // SETTINGS
  int    seed = 1;
  real   processing_mhz = 80.0;
  real   ethernet_mhz = 125.0;
  int    episodes = 10;
  int    gap_percent = -1;
  real   limit_us = 20000.0;
  string plant = "";
  int    plant_count = 0;
  int    read_latency = READ_LATENCY;
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32()) / 4294967296.0;
  endfunction

  // A planted expectation counts only where it is used.
  function automatic bit planted(input string name);
    if (plant != name) return 1'b0;
    plant_count++;
    return 1'b1;
  endfunction

  // CHECK ACCOUNTING
  string check_names [$];
  int    check_done [string];
  int    check_errors [string];

  function automatic void declare(input string name);
    check_names.push_back(name);
    check_done[name] = 0;
    check_errors[name] = 0;
  endfunction

  function automatic bit check(input string name, input bit ok);
    check_done[name]++;
    if (!ok) check_errors[name]++;
    return ok;
  endfunction

  function automatic void report(input string name, input string message);
    if (check_errors[name] <= 10) $display("ERROR %s at %.1f ns: %s", name, $realtime, message);
  endfunction

  // CLOCKS
  logic processing_clock = 1'b0;
  logic ethernet_clock = 1'b0;
  real  processing_half;
  real  ethernet_half;
  real  ethernet_period;

  initial begin
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("PROCESSING_MHZ=%f", processing_mhz));
    void'($value$plusargs("ETHERNET_MHZ=%f", ethernet_mhz));
    void'($value$plusargs("EPISODES=%d", episodes));
    void'($value$plusargs("GAP_PERCENT=%d", gap_percent));
    void'($value$plusargs("LIMIT_US=%f", limit_us));
    void'($value$plusargs("PLANT=%s", plant));
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    repeat (4) void'(random32());
    if ($test$plusargs("RANDOM_CLOCKS")) begin
      processing_mhz = random_real(30.0, 200.0);
      ethernet_mhz = random_real(100.0, 150.0);
    end
    if (gap_percent < 0) gap_percent = random_below(60);
    if (plant == "latency") read_latency = READ_LATENCY - 1;
    processing_half = 500.0 / processing_mhz;
    ethernet_half = 500.0 / ethernet_mhz;
    ethernet_period = 2.0 * ethernet_half;
    $display("NOTE seed %0d, processing %.3f MHz, ethernet %.3f MHz, read gaps %0d%%, plant '%s'", seed,
             processing_mhz, ethernet_mhz, gap_percent, plant);

    declare("streams");
    declare("towers");
    declare("mask");
    declare("number");
    declare("frames");
    declare("refused");
    declare("granted");
    declare("state");
    declare("first_event");
    declare("after_reset");
    build_streams();

    fork
      begin
        #(random_real(0.0, 2.0 * processing_half));
        forever #(processing_half) processing_clock = ~processing_clock;
      end
      begin
        #(random_real(0.0, 2.0 * ethernet_half));
        forever #(ethernet_half) ethernet_clock = ~ethernet_clock;
      end
      begin
        #(limit_us * 1000.0);
        $display("ERROR time limit of %.0f us reached", limit_us);
        $display("FAIL tb_spy_buffer");
        $fatal(1);
      end
    join_none
  end

  // UNIT UNDER TEST
  logic processing_reset = 1'b0;
  logic event_start = 1'b0;
  logic arm = 1'b0;
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] spy_tower = '0;
  logic [3:0] spy_group = '0;
  logic spy_valid = 1'b0;
  logic [COLUMNS-1:0] link_good = '0;
  logic [11:0] event_number = '0;
  logic frame_ready = 1'b0;
  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word = '0;
  logic armed;
  logic frozen;
  logic [11:0] first_event_number;
  logic read_enable = 1'b0;
  logic [13:0] read_address = '0;
  logic [31:0] read_data;
  logic read_frozen;
  logic ethernet_reset = 1'b0;                    // the host side only, the unit has no Ethernet reset

  spy_buffer dut (
    .clock(processing_clock),
    .reset(processing_reset),
    .event_start,
    .arm,
    .tower(spy_tower),
    .tower_group(spy_group),
    .tower_valid(spy_valid),
    .link_good,
    .event_number,
    .frame_ready,
    .frame_word,
    .armed,
    .frozen,
    .first_event_number,
    .read_clock(ethernet_clock),
    .read_enable,
    .read_address,
    .read_data,
    .read_frozen
  );

  // EVENTS
  typedef struct {
    logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] raw;
    logic [COLUMNS-1:0] good;
    logic [11:0] number;
    logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame;
    longint start;                                // processing cycle of event_start
  } event_t;

  event_t history [$];
  logic [11:0] number_counter = 12'hF80;

  function automatic logic [TOWER_WIDTH-1:0] tower_value();
    case (random_below(10))
      0:       return '1;
      1, 2:    return '0;
      default: return TOWER_WIDTH'(random32());
    endcase
  endfunction

  function automatic event_t new_event(input longint start);
    event_t item;
    logic [31:0] low, high;
    bit no_majority;
    int zeroed;

    item.start = start;
    number_counter += random_below(8) == 0 ? 12'(random32()) : 12'd1;
    no_majority = random_below(24) == 0;
    low = random32();
    high = random32();
    case (random_below(8))
      0:       item.good = {high[3:0], low};
      1:       item.good = ~(COLUMNS'(1) << random_below(COLUMNS));
      default: item.good = '1;
    endcase
    if (no_majority) item.good = '0;
    item.number = no_majority ? 12'h000 : number_counter;
    zeroed = COLUMNS - $countones(item.good);

    for (int side = 0; side < SIDES; side++)
      for (int ring = 0; ring < RINGS; ring++)
        for (int column = 0; column < COLUMNS; column++)
          item.raw[side][ring][column] = item.good[column] ? tower_value() : '0;

    for (int link = 0; link < 3; link++) begin
      item.frame[link][0] = item.number;
      for (int word = 1; word < 14; word++) item.frame[link][word] = WORD_WIDTH'(random32());
      item.frame[link][14] = IDLE_WORD_0;
      item.frame[link][15] = IDLE_WORD_1;
    end
    low = random32();
    item.frame[2][12] = {6'(zeroed), 1'b0, no_majority, !no_majority && low[3:0] == 4'd0, low[6:4]};
    return item;
  endfunction

  // STREAM ORDER
  // Stream c of group g carries column c of ring g mod 6 on side g / 6, which
  // is raw tower 36 g + c of the packed raw array. The package's tower_address
  // must give the same order, because the buffer's tables are built from it.
  int stream_source [GROUPS][STREAMS];

  function automatic void build_streams();
    int hits [SIDES*RINGS*COLUMNS];
    bit covered;
    bit agrees;

    for (int group = 0; group < GROUPS; group++)
      for (int stream = 0; stream < STREAMS; stream++)
        stream_source[group][stream] = RINGS * COLUMNS * (group / RINGS) + COLUMNS * (group % RINGS) + stream;
    if (planted("streams")) stream_source[0][0] = stream_source[0][1];

    foreach (hits[k]) hits[k] = 0;
    agrees = 1'b1;
    for (int group = 0; group < GROUPS; group++)
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_source[group][stream] >= 0 && stream_source[group][stream] < SIDES * RINGS * COLUMNS)
          hits[stream_source[group][stream]]++;
        if (tower_address(stream, group) != stream_source[group][stream]) agrees = 1'b0;
      end
    covered = 1'b1;
    foreach (hits[k]) if (hits[k] != 1) covered = 1'b0;
    if (!check("streams", covered)) report("streams", "the tower streams do not carry every tower exactly once");
    if (!check("streams", agrees)) report("streams", "tower_address differs from the stream order");
  endfunction

  // PROCESSING SIDE
  // The taps change as the core's registers do: a reset in cycle r clears
  // them from cycle r + 1, and every event in flight is dropped.
  longint cycle = 0;                              // processing cycle being driven
  longint next_start = -1;
  int     live_from = 0;                          // first event that no reset has cut
  int     reset_left = 4;
  int     restart_delay = 3;
  bit     arm_wanted = 1'b0;
  int     arm_offset = -1;                        // s of the arm in its event, any cycle when negative
  bit     arm_after_reset = 1'b0;
  int     arms_after_reset = 0;
  longint last_arm_cycle = -1;

  bit     driven_reset = 1'b0;                    // what the cycle ending at the next edge carries
  bit     driven_arm = 1'b0;
  bit     driven_arm_after_reset = 1'b0;
  int     driven_start = -1;
  int     driven_ready = -1;
  logic [COLUMNS-1:0] good_now = '0;
  logic [11:0] number_now = '0;
  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_now = '0;

  // MODEL
  bit     model_valid = 1'b0;                     // a reset has been seen
  bit     model_armed = 1'b0;
  bit     model_frozen = 1'b0;
  bit     model_cleared = 1'b0;                   // no arm since the last reset
  bit     model_first_in = 1'b0;                  // the first captured event's frames are in
  int     capture [$];                            // events of the current capture
  longint freeze_from = -1;
  longint freeze_by = -1;
  bit     arm_check_due = 1'b0;
  bit     arm_check_planted = 1'b0;

  // Inputs of the cycle that has just ended. A reset clears, an arm starts a
  // capture that takes the event starting in its own cycle, and the capture
  // freezes once the 64th event's frames are in.
  function automatic void model_step(input longint ended);
    if (driven_reset) begin
      model_valid = 1'b1;
      if (model_armed && planted("reset_disarm")) return;
      model_armed = 1'b0;
      model_frozen = 1'b0;
      model_cleared = 1'b1;
      model_first_in = 1'b0;
      capture.delete();
      freeze_from = -1;
      return;
    end

    if (driven_arm) begin
      if (!(model_armed && capture.size() > 0 && planted("rearm"))) begin
        model_armed = 1'b1;
        model_frozen = 1'b0;
        model_cleared = 1'b0;
        model_first_in = 1'b0;
        capture.delete();
        freeze_from = -1;
      end
      if (driven_arm_after_reset) begin
        arm_check_due = 1'b1;
        arm_check_planted = planted("after_reset_arm");
      end
    end

    if (driven_start >= 0) begin
      if (model_armed && capture.size() < CAPTURED) begin
        if (!(driven_arm && planted("first_capture"))) capture.push_back(driven_start);
      end else if (model_frozen && planted("freeze_hold")) begin
        void'(capture.pop_front());
        capture.push_back(driven_start);
      end
    end

    if (driven_ready >= 0 && model_armed && capture.size() > 0 && capture[0] == driven_ready) model_first_in = 1'b1;

    if (driven_ready >= 0 && model_armed && freeze_from < 0) begin
      if (capture.size() == CAPTURED && capture[CAPTURED-1] == driven_ready && plant != "state") begin
        freeze_from = ended + 1;
        freeze_by = ended + INTERVAL;
      end else if (capture.size() >= CAPTURED - 1 && capture[CAPTURED-2] == driven_ready && planted("state")) begin
        freeze_from = ended + 1;
        freeze_by = ended + INTERVAL;
      end
    end
  endfunction

  always @(posedge processing_clock) begin
    bit in_reset;
    bit arm_now;
    int start_serial;
    int ready_serial;
    int latest;
    longint offset;
    bit valid;
    logic [3:0] group;
    logic [STREAMS-1:0][TOWER_WIDTH-1:0] towers;
    logic [SIDES*RINGS*COLUMNS-1:0][TOWER_WIDTH-1:0] flat;

    model_step(cycle);
    cycle++;

    // reset and restart
    in_reset = reset_left > 0;
    if (in_reset) begin
      reset_left--;
      if (reset_left == 0) next_start = cycle + 1 + restart_delay;
    end
    if (driven_reset) begin
      live_from = history.size();
      good_now = '0;
      number_now = '0;
      frame_now = '0;
    end

    // events
    start_serial = -1;
    if (!in_reset && cycle == next_start) begin
      history.push_back(new_event(cycle));
      start_serial = history.size() - 1;
      next_start = cycle + INTERVAL;
    end

    // arm
    arm_now = 1'b0;
    latest = history.size() - 1;
    if (arm_wanted && !in_reset) begin
      if (arm_after_reset) arm_now = driven_reset;
      else if (arm_offset < 0) arm_now = 1'b1;
      else if (latest >= live_from) arm_now = (cycle - history[latest].start) % INTERVAL == longint'(arm_offset);
    end
    if (arm_now) begin
      arm_wanted = 1'b0;
      last_arm_cycle = cycle;
      if (arm_after_reset) arms_after_reset++;
    end

    // taps
    valid = 1'b0;
    group = 4'(random32());
    towers = (STREAMS * TOWER_WIDTH)'({12{random32()}});
    ready_serial = -1;
    for (int serial = history.size() - 3; serial < history.size(); serial++) begin
      if (serial < live_from || serial < 0) continue;
      offset = cycle - history[serial].start;
      if (offset >= SPY_FIRST && offset < SPY_FIRST + GROUPS) begin
        valid = 1'b1;
        group = 4'(offset - SPY_FIRST);
        flat = history[serial].raw;
        for (int stream = 0; stream < STREAMS; stream++) towers[stream] = flat[stream_source[group][stream]];
      end
      if (offset == 7) begin
        good_now = history[serial].good;
        number_now = history[serial].number;
      end
      if (offset == 29)
        for (int link = 0; link < 3; link++) frame_now[link][0] = history[serial].frame[link][0];
      if (offset == 48) begin
        for (int link = 0; link < 3; link++)
          frame_now[link][FRAME_WORDS-1:1] = history[serial].frame[link][FRAME_WORDS-1:1];
        ready_serial = serial;
      end
    end

    processing_reset <= in_reset;
    event_start <= start_serial >= 0;
    arm <= arm_now;
    spy_tower <= towers;
    spy_group <= group;
    spy_valid <= valid;
    link_good <= good_now;
    event_number <= number_now;
    frame_word <= frame_now;
    frame_ready <= ready_serial >= 0;

    driven_reset = in_reset;
    driven_arm = arm_now;
    driven_arm_after_reset = arm_now && arm_after_reset;
    driven_start = start_serial;
    driven_ready = ready_serial;
  end

  // STATE CHECKS
  // armed follows the arm by one cycle. The freeze may come in any cycle after
  // the 64th event's frame_ready and must come within one event interval.
  always @(negedge processing_clock) begin
    logic [11:0] expected_number;

    if (model_valid) begin
      if (freeze_from >= 0 && cycle >= freeze_from) begin
        if (frozen === 1'b1 && armed === 1'b0) begin
          void'(check("state", 1'b1));
          model_armed = 1'b0;
          model_frozen = 1'b1;
          freeze_from = -1;
        end else if (frozen === 1'b0 && armed === 1'b1 && cycle < freeze_by) begin
          void'(check("state", 1'b1));
        end else begin
          if (!check("state", 1'b0))
            report("state", $sformatf("armed %b frozen %b, %0d cycles after the last frames of the capture",
                                      armed, frozen, cycle - freeze_from + 1));
          model_armed = 1'b0;
          model_frozen = 1'b1;
          freeze_from = -1;
        end
      end else if (!check("state", armed === model_armed && frozen === model_frozen)) begin
        report("state", $sformatf("armed %b frozen %b, expected %b %b, %0d events captured", armed, frozen,
                                  model_armed, model_frozen, capture.size()));
      end

      if ((model_frozen || model_armed && model_first_in) && capture.size() > 0) begin
        expected_number = history[capture[planted("first_event") && capture.size() > 1 ? 1 : 0]].number;
        if (!check("first_event", first_event_number === expected_number))
          report("first_event", $sformatf("first_event_number %03x, expected %03x", first_event_number,
                                          expected_number));
      end else if (model_cleared) begin
        if (!check("first_event", first_event_number === 12'h000))
          report("first_event", $sformatf("first_event_number %03x after a reset", first_event_number));
      end

      if (arm_check_due) begin
        arm_check_due = 1'b0;
        if (!check("after_reset", armed === !arm_check_planted))
          report("after_reset", $sformatf("armed %b after an arm in the first cycle after a reset", armed));
      end
    end
  end

  // FROZEN HISTORY
  // Reads are judged on the processing-side frozen level, which the ethernet
  // side also drops while it sees the processing reset. The two-flop
  // synchronizer may take a level at the edge before or the edge after a
  // change, so reads whose sampling falls near a change are not judged. The
  // reset passes one flip-flop more, so a fall that it causes is entered one
  // ethernet cycle late, or when frozen falls, if that comes first.
  real frozen_changes [$];
  bit  frozen_level = 1'b0;                       // frozen and not in reset

  always @(frozen or processing_reset) begin
    automatic bit level = frozen === 1'b1 && processing_reset !== 1'b1;
    if (level != frozen_level) begin
      frozen_changes.push_back(level || frozen !== 1'b1 ? $realtime : $realtime + ethernet_period);
      frozen_level = level;
    end else if (frozen !== 1'b1 && frozen_changes.size() > 0 && frozen_changes[$] > $realtime) begin
      frozen_changes[$] = $realtime;
    end
    while (frozen_changes.size() > 64) void'(frozen_changes.pop_front());
  end

  function automatic bit frozen_stable(input real from, input real to);
    foreach (frozen_changes[k])
      if (frozen_changes[k] >= from && frozen_changes[k] <= to) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit frozen_at(input real at);
    bit value = frozen_level;
    foreach (frozen_changes[k])
      if (frozen_changes[k] > at) value = !value;
    return value;
  endfunction

  // EXPECTED WORDS
  typedef enum {TOWER_WORD, MASK_WORD, NUMBER_WORD, FRAME_WORD, OTHER_WORD} word_kind_t;

  function automatic word_kind_t kind_of(input int word);
    if (word < 216) return TOWER_WORD;
    if (word < 218) return MASK_WORD;
    if (word == 218) return NUMBER_WORD;
    if (word >= 224 && word < 248) return FRAME_WORD;
    return OTHER_WORD;
  endfunction

  function automatic string check_of(input word_kind_t kind);
    case (kind)
      TOWER_WORD:  return "towers";
      MASK_WORD:   return "mask";
      NUMBER_WORD: return "number";
      FRAME_WORD:  return "frames";
      default:     return "";
    endcase
  endfunction

  // Tower index 216 side + 36 ring + column.
  function automatic logic [TOWER_WIDTH-1:0] tower_of(input event_t item, input int index);
    int side, ring, column;
    side = index / 216;
    ring = index % 216 / 36;
    column = index % 36;
    if (plant == "tower_index") begin
      void'(planted("tower_index"));
      ring = index % 6;
      column = index % 216 / 6;
    end
    return item.raw[side][ring][column];
  endfunction

  function automatic logic [31:0] expected_word(input event_t item, input int word);
    int link, pair;
    logic [TOWER_WIDTH-1:0] low, high;
    case (kind_of(word))
      TOWER_WORD: begin
        low = tower_of(item, 2 * word);
        high = tower_of(item, 2 * word + 1);
        if (planted("towers")) return {6'd0, low, 6'd0, high};
        return {6'd0, high, 6'd0, low};
      end
      MASK_WORD: begin
        if (planted("mask")) return word == 216 ? {28'd0, item.good[35:32]} : item.good[31:0];
        return word == 216 ? item.good[31:0] : {28'd0, item.good[35:32]};
      end
      NUMBER_WORD:
        return {4'd0, item.frame[planted("number") ? 1 : 2][12], 4'd0, item.number};
      FRAME_WORD: begin
        link = (word - 224) / 8;
        pair = (word - 224) % 8;
        if (planted("frames")) return {4'd0, item.frame[link][2*pair], 4'd0, item.frame[link][2*pair + 1]};
        return {4'd0, item.frame[link][2*pair + 1], 4'd0, item.frame[link][2*pair]};
      end
      default: return '0;
    endcase
  endfunction

  // HOST READS
  typedef struct {
    longint      cycle;
    real         issued;                          // time of the edge that drives read_enable
    logic [13:0] address;
    bit          known;                           // a complete capture was there to compare with
    logic [31:0] expected;
    logic        status;                          // read_frozen during the read cycle
    bit          after_reset;
    bit          dropped;
  } read_t;

  logic [13:0] read_queue [$];
  read_t       in_flight [$];
  longint      ethernet_cycle = 0;
  int          ethernet_reset_left = 0;
  bit          ethernet_was_reset = 1'b0;
  int          reads_issued = 0;
  int          reads_judged = 0;
  int          reads_near_change = 0;
  int          reads_dropped = 0;
  int          reads_unspecified = 0;
  int          reads_after_reset = 0;

  always @(posedge ethernet_clock) begin
    read_t request;
    bit issue;

    ethernet_cycle++;
    if (ethernet_reset_left > 0) begin
      // The master's reads in flight are abandoned.
      if (!ethernet_reset) foreach (in_flight[k]) in_flight[k].dropped = 1'b1;
      ethernet_reset_left--;
      ethernet_reset <= 1'b1;
      read_enable <= 1'b0;
      read_address <= 14'(random32());
      ethernet_was_reset = 1'b1;
    end else begin
      ethernet_reset <= 1'b0;
      issue = read_queue.size() > 0 && (ethernet_was_reset || random_below(100) >= gap_percent);
      if (issue) begin
        request.cycle = ethernet_cycle;
        request.issued = $realtime;
        request.address = read_queue.pop_front();
        request.known = capture.size() == CAPTURED;
        request.expected = request.known ? expected_word(history[capture[request.address / EVENT_WORDS]],
                                                         request.address % EVENT_WORDS) : '0;
        request.status = 1'bx;
        request.after_reset = ethernet_was_reset;
        request.dropped = 1'b0;
        in_flight.push_back(request);
        reads_issued++;
        read_enable <= 1'b1;
        read_address <= request.address;
      end else begin
        read_enable <= 1'b0;
        read_address <= 14'(random32());
      end
      ethernet_was_reset = 1'b0;
    end
  end

  // A read of cycle k is refused or granted by read_frozen in cycle k and
  // gives its data in cycle k + 6.
  function automatic void judge(input read_t request);
    bit status_known, status_value, granted;
    word_kind_t kind;
    string name;
    logic [31:0] expected;
    logic [31:0] refused_data;

    if (request.dropped) begin
      reads_dropped++;
      return;
    end
    status_known = frozen_stable(request.issued - 2.0 * ethernet_period - MARGIN,
                                 request.issued - ethernet_period + MARGIN);
    status_value = frozen_at(request.issued - ethernet_period);
    granted = status_known && status_value &&
              frozen_stable(request.issued - 2.0 * ethernet_period - MARGIN,
                            request.issued + 3.0 * ethernet_period + MARGIN);
    if (read_latency != READ_LATENCY) void'(planted("latency"));
    if (!status_known) begin
      reads_near_change++;
      return;
    end
    reads_judged++;

    if (!status_value) begin
      refused_data = planted("refused") ? 32'h0000_0001 : 32'h0000_0000;
      if (!check("refused", request.status === 1'b0 && read_data === refused_data))
        report("refused", $sformatf("read %04x while not frozen: read_frozen %b, data %08x", request.address,
                                    request.status, read_data));
    end else begin
      if (!check("granted", request.status === !planted("granted")))
        report("granted", $sformatf("read %04x while frozen: read_frozen %b", request.address, request.status));
    end

    kind = kind_of(int'(request.address % EVENT_WORDS));
    name = check_of(kind);
    if (granted) begin
      if (kind == OTHER_WORD) begin
        reads_unspecified++;
      end else if (!check(name, request.known && read_data === request.expected)) begin
        report(name, $sformatf("event %0d word %0d: %08x, expected %08x%s", request.address / EVENT_WORDS,
                               request.address % EVENT_WORDS, read_data, request.expected,
                               request.known ? "" : " (no complete capture)"));
      end
    end else if (status_value) begin
      reads_near_change++;
    end

    if (request.after_reset) begin
      reads_after_reset++;
      if (granted && kind != OTHER_WORD) expected = request.expected;
      else expected = '0;
      if (planted("after_reset_read")) expected = ~expected;
      if (!status_value || granted) begin
        if (!check("after_reset", request.status === status_value &&
                                  (kind == OTHER_WORD && status_value || read_data === expected)))
          report("after_reset", $sformatf("read %04x after an Ethernet reset: read_frozen %b, data %08x, expected %08x",
                                          request.address, request.status, read_data, expected));
      end
    end
  endfunction

  always @(negedge ethernet_clock) begin
    if (in_flight.size() > 0 && in_flight[in_flight.size() - 1].cycle == ethernet_cycle)
      in_flight[in_flight.size() - 1].status = read_frozen;
    while (in_flight.size() > 0 && in_flight[0].cycle + read_latency <= ethernet_cycle) begin
      if (in_flight[0].cycle + read_latency == ethernet_cycle) judge(in_flight[0]);
      void'(in_flight.pop_front());
    end
  end

  // SCENARIO
  typedef enum {PLAIN, REARM, RESET_CAPTURE, RESET_READ, ETHERNET_READ, ETHERNET_CAPTURE, ARM_FROZEN} episode_t;

  int fixed_offsets [$] = '{0, 1, INTERVAL - 1};

  function automatic int arm_offset_choice();
    if (fixed_offsets.size() > 0) return fixed_offsets.pop_front();
    case (random_below(6))
      0:       return -1;
      1:       return 0;
      2:       return 1;
      3:       return INTERVAL - 1;
      default: return random_below(INTERVAL);
    endcase
  endfunction

  task automatic processing_cycles(input int count);
    repeat (count) @(posedge processing_clock);
  endtask

  task automatic ethernet_cycles(input int count);
    repeat (count) @(posedge ethernet_clock);
  endtask

  task automatic arm_at(input int offset);
    arm_offset = offset;
    arm_after_reset = 1'b0;
    arm_wanted = 1'b1;
    while (arm_wanted) @(posedge processing_clock);
    processing_cycles(2);
  endtask

  task automatic reset_processing(input int length, input int delay, input bit arm_after);
    restart_delay = delay;
    arm_after_reset = arm_after;
    arm_offset = -1;
    arm_wanted = arm_after;
    reset_left = length;
    while (reset_left > 0 || arm_wanted) @(posedge processing_clock);
    processing_cycles(2);
    arm_after_reset = 1'b0;
  endtask

  task automatic reset_ethernet(input int length);
    ethernet_reset_left = length;
    while (ethernet_reset_left > 0) @(posedge ethernet_clock);
    ethernet_cycles(2);
  endtask

  // Re-arm a given number of cycles after the last event of the capture starts.
  task automatic rearm_after_last(input int low, input int high);
    longint last_start;
    int delay;
    wait_captured(CAPTURED);
    if (capture.size() < CAPTURED) return;
    last_start = history[capture[CAPTURED-1]].start;
    delay = low + random_below(high - low + 1);
    while (cycle < last_start + delay - 1) @(posedge processing_clock);
    arm_at(-1);
    $display("NOTE re-arm %0d cycles after the start of the capture's last event", last_arm_cycle - last_start);
  endtask

  task automatic wait_captured(input int count);
    longint deadline = cycle + (count + 8) * INTERVAL;
    while (model_armed && capture.size() < count && cycle < deadline) @(posedge processing_clock);
  endtask

  task automatic wait_frozen();
    longint deadline = cycle + (CAPTURED + 8) * INTERVAL;
    while (!model_frozen && cycle < deadline) @(posedge processing_clock);
    if (!model_frozen) begin
      if (!check("state", 1'b0)) report("state", "the capture did not freeze");
    end
  endtask

  task automatic ensure_frozen();
    if (!model_frozen) begin
      arm_at(arm_offset_choice());
      wait_frozen();
    end
  endtask

  task automatic wait_reads();
    while (read_queue.size() > 0 || in_flight.size() > 0) @(posedge ethernet_clock);
  endtask

  task automatic wait_issued(input int count);
    int target = reads_issued + count;
    while (read_queue.size() > 0 && reads_issued < target) @(posedge ethernet_clock);
  endtask

  function automatic void queue_sweep();
    int order [SPY_WORDS];
    int other, swap;
    foreach (order[k]) order[k] = k;
    for (int k = SPY_WORDS - 1; k > 0; k--) begin
      other = random_below(k + 1);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    // one event in address order first, back to back
    other = random_below(CAPTURED);
    for (int word = 0; word < EVENT_WORDS; word++) read_queue.push_back(14'(other * EVENT_WORDS + word));
    foreach (order[k]) read_queue.push_back(14'(order[k]));
  endfunction

  function automatic void queue_random(input int count);
    repeat (count) read_queue.push_back(14'(random32()));
  endfunction

  task automatic episode(input episode_t kind, input bit first_of_kind);
    bit arm_after;
    int rearms;
    $display("NOTE episode %s at %.1f ns", kind.name(), $realtime);
    case (kind)
      PLAIN: begin
        arm_at(arm_offset_choice());
        queue_random(20);
        wait_frozen();
        processing_cycles(random_below(100) * INTERVAL + random_below(INTERVAL));
        queue_sweep();
        wait_reads();
      end

      REARM: begin
        arm_at(arm_offset_choice());

        // The last event's frames come 48 cycles after its start and take
        // eight more to store, so a re-arm there must not let them freeze the
        // buffer. The first time, it lands while two events wait for frames,
        // while the last event waits alone, with its frame_ready, while its
        // frames are stored, and around the freeze.
        if (first_of_kind) begin
          rearm_after_last(1, 15);
          rearm_after_last(16, 47);
          rearm_after_last(48, 48);
          rearm_after_last(49, 55);
          rearm_after_last(56, 60);
        end

        rearms = 1 + random_below(2);
        repeat (rearms) begin
          queue_random(10);
          if (random_below(3) == 0) begin
            rearm_after_last(0, 60);
          end else begin
            wait_captured(random_below(CAPTURED + 1));
            processing_cycles(random_below(INTERVAL + 24));
            arm_at(arm_offset_choice());
          end
        end
        wait_frozen();
        queue_sweep();
        wait_reads();
      end

      RESET_CAPTURE: begin
        arm_at(arm_offset_choice());
        wait_captured(random_below(CAPTURED + 1));
        processing_cycles(random_below(INTERVAL + 24));
        // The first time, the next event and the arm both come in the first cycle after the release.
        arm_after = first_of_kind || random_below(2) == 0;
        reset_processing(1 + random_below(20), first_of_kind ? 0 : random_below(40), arm_after);
        if (!arm_after) begin
          processing_cycles(random_below(3 * INTERVAL));
          arm_at(arm_offset_choice());
        end
        queue_random(10);
        wait_frozen();
        queue_sweep();
        wait_reads();
      end

      RESET_READ: begin
        ensure_frozen();
        queue_sweep();
        wait_issued(random_below(SPY_WORDS));
        reset_processing(1 + random_below(20), random_below(40), random_below(2) == 0);
        wait_reads();
      end

      ETHERNET_READ: begin
        ensure_frozen();
        queue_sweep();
        wait_issued(random_below(SPY_WORDS));
        reset_ethernet(1 + random_below(20));
        wait_reads();
      end

      ETHERNET_CAPTURE: begin
        arm_at(arm_offset_choice());
        queue_random(60);
        wait_issued(random_below(30));
        reset_ethernet(1 + random_below(20));
        wait_captured(random_below(CAPTURED));
        wait_frozen();
        queue_sweep();
        wait_reads();
      end

      ARM_FROZEN: begin
        ensure_frozen();
        queue_sweep();
        wait_issued(random_below(SPY_WORDS));
        arm_at(arm_offset_choice());
        wait_reads();
        wait_frozen();
        queue_sweep();
        wait_reads();
      end
    endcase
  endtask

  initial begin
    episode_t order [$];
    episode_t kinds [7] = '{PLAIN, REARM, RESET_CAPTURE, RESET_READ, ETHERNET_READ, ETHERNET_CAPTURE, ARM_FROZEN};
    bit seen [7] = '{default: 1'b0};
    int other;
    episode_t swap;

    #1;
    foreach (kinds[k]) order.push_back(kinds[k]);
    for (int k = order.size() - 1; k > 0; k--) begin
      other = random_below(k + 1);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    while (order.size() < episodes) order.push_back(kinds[random_below(7)]);

    ethernet_reset_left = 3;
    while (history.size() < 2) @(posedge processing_clock);
    foreach (order[k]) begin
      if (k >= episodes) break;
      episode(order[k], !seen[int'(order[k])]);
      seen[int'(order[k])] = 1'b1;
    end
    processing_cycles(4);
    ethernet_cycles(READ_LATENCY + 4);
    finish_run();
  end

  // VERDICT
  // Every check must have run, so that a scenario that never reached a case
  // cannot pass.
  task automatic finish_run();
    string line;
    int errors;
    int silent;
    line = "CHECKS";
    errors = 0;
    silent = 0;
    foreach (check_names[k]) begin
      line = {line, $sformatf(" %s %0d/%0d", check_names[k], check_errors[check_names[k]], check_done[check_names[k]])};
      errors += check_errors[check_names[k]];
      if (check_done[check_names[k]] == 0) begin
        $display("ERROR nothing checked by %s", check_names[k]);
        silent++;
      end
    end
    $display("NOTE %0d events, %0d reads issued, %0d judged, %0d near a frozen change, %0d dropped by an %s",
             history.size(), reads_issued, reads_judged, reads_near_change, reads_dropped, "Ethernet reset");
    $display("NOTE %0d reads of words 219 to 223 and 248 to 255, not compared", reads_unspecified);
    $display("NOTE %0d reads in the first cycle after an Ethernet reset, %0d arms in the first cycle after a %s",
             reads_after_reset, arms_after_reset, "processing reset");
    $display(line);
    if (plant != "" && plant_count == 0) $display("NOTE planted expectation %s never used", plant);
    if (errors == 0 && silent == 0 && (plant == "" || plant_count > 0)) begin
      $display("PASS tb_spy_buffer");
      $finish;
    end else begin
      $display("FAIL tb_spy_buffer");
      $fatal(1);
    end
  endtask

endmodule
