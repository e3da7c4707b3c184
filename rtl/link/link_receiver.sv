// Word alignment, eye scan, CRC check and deskew writes of one input link.
module link_receiver import salado_pkg::*; #(
  parameter int WATCHDOG_CYCLE = 10,          // local grid cycle of the missing-entry check
  parameter int CLEAR_CYCLE = 3,              // local grid cycle at which the next event's levels clear
  parameter int LEVEL_WRAP = 96,              // header position from which the next event's levels are set
  parameter int WINDOW_EARLY = -12            // earliest accepted header position, bits
) (
  input  logic                     clock,     // gearing clock of the link's side
  input  logic                     reset,
  input  logic [3:0]               data,      // IDDRX2F word, data[0] earliest

  // DELAYF control, LOADN restores tap 64
  output logic                     delay_load_n,
  output logic                     delay_move,
  output logic                     delay_direction,

  // local event grid
  input  logic [5:0]               grid_cycle,
  input  logic [1:0]               grid_bit,
  input  logic [7:0]               grid_index,
  input  logic                     realign,   // one cycle, restarts Search at the next frame

  // deskew buffer write port
  output logic                     write_enable,
  output logic [4:0]               write_address,
  output logic [35:0]              write_data,

  // state, to the grid and the host
  output logic [1:0]               state,     // 0 Search, 1 Alignment, 2 Locked
  output logic [6:0]               tap,
  output logic [1:0]               skip,
  output logic                     locked,
  output logic                     header_strobe,   // one cycle, frame cycle 2 of a Locked frame
  output logic signed [8:0]        header_position, // bits from the nearest grid boundary
  output logic [1:0]               header_skip,
  output logic                     window_miss,     // last Locked header outside its window
  output logic [1:0]               event_locked,    // per index parity, a Locked header of that event
  output logic [1:0]               event_outside,   // per index parity, that header outside its window
  output logic [2:0]               count_toggle,    // 0 CRC failure, 1 realignment, 2 window error
  output logic [7:0]               event_index      // of the last frame, for host status
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] ALIGNMENT = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam logic [23:0] PATTERN = {IDLE_WORD_0, IDLE_WORD_1};
  localparam int LOAD_TAP = 64;
  localparam int CRC_HISTORY = 16;
  localparam int CRC_LIMIT = 4;

  // BIT HISTORY
  // history[0] is the latest bit. The comparators see the next history
  // value, so match is registered together with it.
  logic [3:0]  data_q;
  logic [26:0] history;
  logic [26:0] history_next;
  logic [3:0]  match;

  assign history_next = {history[22:0], data_q[0], data_q[1], data_q[2], data_q[3]};

  always_ff @(posedge clock) begin
    data_q  <= data;
    history <= history_next;
    for (int k = 0; k < 4; k++) match[k] <= history_next[k +: 24] == PATTERN;
  end

  logic       match_any;
  logic [1:0] match_skip;

  always_comb begin
    match_any  = |match;
    match_skip = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
  end

  // SHORT ARITHMETIC
  // Counters and small sums are written out as ripple logic, which maps to
  // LUTs rather than carry chains. A chain this short costs more cells,
  // since the packer adds one at each end of it.
  function automatic logic [7:0] count_step(input logic [7:0] value, input logic down);
    logic carry = 1'b1;
    for (int b = 0; b < 8; b++) begin
      count_step[b] = value[b] ^ carry;
      carry &= value[b] ^ down;
    end
  endfunction

  function automatic logic [8:0] ripple_add(input logic [8:0] a, input logic [8:0] b, input logic carry_in);
    logic carry = carry_in;
    for (int i = 0; i < 9; i++) begin
      ripple_add[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
  endfunction

  // FRAME TIMING
  // Cycle 47 holds the last idle bit in history[skip]. The observation
  // window of a frame is its cycles 46 and 47 and cycle 0 of the next one.
  logic [5:0] frame_cycle;
  logic [4:0] frame_count;                    // Alignment frame, 0 to 18
  logic [2:0] ended_step;                     // the frame before frame_count, within its half

  // Frame count decodes, registered, so they hold from cycle 1 of a frame
  // to cycle 0 of the next. In Alignment the ended frame is always the one
  // before frame_count, so its flags are the count flags one cycle late,
  // read at cycle 1.
  logic       count_first;                    // frame 0
  logic       count_lower;                    // frames 0 to 7
  logic       count_middle;                   // frame 8
  logic       count_scan;                     // frames 0 to 14
  logic       count_settle;                   // frame 15
  logic       count_confirm;                  // frame 17, so frame 16 ended
  logic       ended_scan;                     // frames 0 to 14 ended
  logic       ended_middle;                   // frame 8 ended

  always_ff @(posedge clock) begin
    count_first   <= frame_count == 5'd0;
    count_lower   <= frame_count < 5'd8;
    count_middle  <= frame_count == 5'd8;
    count_scan    <= !frame_count[4] && frame_count[3:0] != 4'd15;
    count_settle  <= frame_count == 5'd15;
    count_confirm <= frame_count == 5'd17;
    ended_scan    <= count_scan;
    ended_middle  <= count_middle;
  end

  logic       deferred;                       // Search frame after a pattern inside a period
  logic       realign_pending;
  logic       end_window;
  logic [3:0] match_code;                     // pattern end against the frame timing

  always_comb begin
    end_window = frame_cycle == 6'd46 || frame_cycle == 6'd47 || frame_cycle == 6'd0;
    match_code = {frame_cycle == 6'd0 ? 2'd2 : {1'b0, frame_cycle[0]}, match_skip};
  end

  // DELAY STEPPING
  // A step is MOVE high for one cycle and low for the next, and the DELAYF
  // steps on the falling edge. A plan comes only while MOVE is idle, so
  // DIRECTION never changes while MOVE is high, and its first step starts
  // at once to leave the settle frame as much room as possible. A plan
  // writes its step count straight into steps_left, where the next cycle
  // finds it, and DIRECTION follows from plan_down in that cycle.
  logic       plan_load;
  logic       plan_steps;
  logic       plan_down;
  logic       plan_scan;                      // scan plan now, at cycle 1
  logic       plan_settle;                    // settle plan now, at cycle 3
  logic [5:0] plan_count;
  logic [5:0] steps_left;

  always_ff @(posedge clock) begin
    if (reset) begin
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      steps_left      <= '0;
    end else begin
      delay_load_n <= 1'b1;
      if (plan_steps) delay_direction <= plan_down;
      if (delay_move) begin
        delay_move <= 1'b0;
      end else if (plan_load) begin
        delay_load_n <= 1'b0;
      end else if (steps_left != '0) begin
        delay_move <= 1'b1;
        steps_left <= 6'(count_step(8'(steps_left), 1'b1));
      end
      if (plan_scan || plan_settle) steps_left <= plan_count;
    end
  end

  // tap count
  always_ff @(posedge clock) begin
    if (reset || (plan_load && !delay_move)) tap <= 7'(LOAD_TAP);
    else if (delay_move)                     tap <= 7'(count_step(8'(tap), delay_direction));
  end

  // EYE SCAN
  // Scan frames 0 to 7 fall from tap 63 to 0 and frames 8 to 14 climb from
  // 72 to 126, each half starting from a LOADN, so no frame needs more than
  // nine steps. Scan step t is tap 9t. The lower half keeps the run met
  // first below tap 64 and the upper half the one met first above it. One
  // run record serves both halves, and the lower run is copied out when
  // the upper half starts. The record holds frame numbers, so below tap 64
  // the first frame of a run is its high step.
  logic       observed;
  logic [3:0] observed_code;
  logic       run_found, run_open;
  logic [2:0] run_first, run_last;            // frame within the half
  logic [3:0] run_code;
  logic       lower_found;
  logic [2:0] lower_first, lower_last;
  logic [3:0] lower_code;

  // Settle plan for each centre sum low + high: steps from tap 64 to the
  // centre tap 9 (low + high) / 2, clamped to taps 23 to 105. The last
  // entry stays at tap 64 and serves as the home plan after a reset.
  localparam logic [4:0] HOME_RESET = 5'd31;

  function automatic logic [31:0][6:0] settle_table();
    settle_table = '0;
    for (int sum = 0; sum <= 28; sum++) begin
      int centre = 9 * sum / 2;
      if (centre < 23) centre = 23;
      if (centre > 105) centre = 105;
      settle_table[sum] = centre < LOAD_TAP ? {1'b1, 6'(LOAD_TAP - centre)} : {1'b0, 6'(centre - LOAD_TAP)};
    end
  endfunction

  localparam logic [31:0][6:0] SETTLE = settle_table();

  logic       chosen;
  logic [4:0] chosen_sum;
  logic [3:0] chosen_code;
  logic [4:0] settle_index;
  logic [4:0] home_index;                     // settle plan of the last Lock
  logic       confirm_first;

  // Of a run below and a run above tap 64, the lower one is nearer unless
  // 64 - 9 high > 9 (8 + low) - 64, that is unless high + low < 7. In frame
  // numbers, that is when the upper run starts in an earlier frame of its
  // half than the lower one. A lower run that reaches step 7 and an upper
  // run that starts at step 8 with the same offset are one run through
  // tap 64.
  logic       joined;
  logic       take_lower;

  // A table, not a carry chain, since this compare feeds the sum.
  function automatic logic [63:0] not_below_table();
    for (int a = 0; a < 64; a++) not_below_table[a] = a[5:3] >= a[2:0];
  endfunction

  localparam logic [63:0] NOT_BELOW = not_below_table();

  always_comb begin
    joined     = lower_found && run_found && lower_first == 3'd0 && run_first == 3'd0
                 && lower_code == run_code;
    take_lower = lower_found && (!run_found || NOT_BELOW[{run_first, lower_first}]);
  end

  // LOCKED FRAME
  logic [3:0]             nibble;             // aligned, first bit in bit 3
  logic [35:0]            aligned;            // last nine aligned nibbles
  logic [11:0]            crc;
  logic [11:0]            event_number;
  logic                   clamped;
  logic                   crc_good;
  logic                   crc_checked;
  logic [CRC_HISTORY-1:0] crc_history;
  logic [2:0]             crc_count;          // failures in crc_history, 0 to CRC_LIMIT
  logic                   crc_limit;

  function automatic logic [11:0] crc_step(input logic [11:0] register, input logic [3:0] bits);
    for (int b = 3; b >= 0; b--)
      register = {register[10:0], 1'b0} ^ ((register[11] ^ bits[b]) ? CRC_POLYNOMIAL : 12'h000);
    return register;
  endfunction

  // STATE MACHINE
  logic [1:0] skip_next;
  logic       late_match;                     // pattern just after a failing Locked frame
  logic       confirm_end;                    // cycle 0 after the last confirmation frame
  logic       handover;                       // pattern that Search takes as Alignment fails
  logic       lock_start;                     // second confirmation frame found the pattern
  logic       expected_cycle;                 // the cycle of chosen_code's pattern end

  // Alignment never restarts the frame timing before lock_start, so the
  // cycle that chosen_code expects is decoded a cycle early, which keeps
  // the cycle decode off lock_start.
  always_ff @(posedge clock) begin
    case (chosen_code[3:2])
      2'd0:    expected_cycle <= frame_cycle == 6'd45;
      2'd1:    expected_cycle <= frame_cycle == 6'd46;
      2'd2:    expected_cycle <= frame_cycle == 6'd47;
      default: expected_cycle <= 1'b0;
    endcase
  end

  assign lock_start = state == ALIGNMENT && confirm_first && count_confirm && expected_cycle && match_any
                      && match_skip == chosen_code[1:0];

  always_ff @(posedge clock) begin
    plan_load  <= 1'b0;
    plan_steps <= 1'b0;
    if (reset) begin
      state           <= SEARCH;
      frame_cycle     <= '0;
      frame_count     <= '0;
      ended_step      <= '0;
      deferred        <= 1'b0;
      realign_pending <= 1'b0;
      observed        <= 1'b0;
      observed_code   <= '0;
      run_found       <= 1'b0;
      run_open        <= 1'b0;
      run_first       <= '0;
      run_last        <= '0;
      run_code        <= '0;
      lower_found     <= 1'b0;
      lower_first     <= '0;
      lower_last      <= '0;
      lower_code      <= '0;
      chosen          <= 1'b0;
      home_index      <= HOME_RESET;
      confirm_first   <= 1'b0;
      plan_down       <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle == 6'd47 ? 6'd0 : 6'(count_step(8'(frame_cycle), 1'b0));
      if (frame_cycle == 6'd47) begin
        frame_count <= 5'(count_step(8'(frame_count), 1'b0));
        ended_step  <= frame_count[2:0];
      end
      if (realign) realign_pending <= 1'b1;

      case (state)
        // A pattern that ends exactly where the Search period ends starts
        // Alignment at once. Any other pattern ends inside a period, so the
        // frame that follows it is still spent in Search.
        SEARCH: begin
          if (deferred) begin
            if (frame_cycle == 6'd47) begin
              deferred        <= 1'b0;
              realign_pending <= 1'b0;
              if (!realign_pending) begin
                frame_count <= '0;
                state       <= ALIGNMENT;
                observed    <= 1'b0;
                run_found   <= 1'b0;
              end
            end
          end else if (match_any) begin
            frame_cycle     <= '0;
            realign_pending <= 1'b0;
            if (frame_cycle == 6'd47 && match_skip == skip) begin
              frame_count <= '0;
              state       <= ALIGNMENT;
              observed    <= 1'b0;
              run_found   <= 1'b0;
            end else begin
              deferred <= 1'b1;
            end
          end else if (frame_cycle == 6'd47) begin
            realign_pending <= 1'b0;
          end
        end

        ALIGNMENT: begin
          // scan plan of the frame
          if (frame_cycle == 6'd1 && (count_scan || count_settle)) begin
            plan_load  <= count_first || count_middle || count_settle;
            plan_steps <= count_scan;
            plan_down  <= count_lower;
          end

          if (end_window && match_any && !observed) begin
            observed      <= 1'b1;
            observed_code <= match_code;
          end

          // result of the frame that ended, at cycle 1
          // Cycle 0 of frame 0 still belongs to the Search frame, so its
          // observation is dropped here.
          if (frame_cycle == 6'd1) observed <= 1'b0;
          if (frame_cycle == 6'd1 && !count_first) begin
            if (ended_scan) begin
              if (!run_found || ended_middle) begin
                run_found <= observed;
                run_open  <= observed;
                run_code  <= observed_code;
                run_first <= ended_step;
                run_last  <= ended_step;
              end else if (observed && run_open && observed_code == run_code) begin
                run_last <= ended_step;
              end else begin
                run_open <= 1'b0;
              end
            end
            if (ended_middle) begin
              lower_found <= run_found;
              lower_code  <= run_code;
              lower_first <= run_first;
              lower_last  <= run_last;
            end
            if (count_confirm)
              confirm_first <= observed && observed_code == chosen_code && chosen;
          end

          // run nearest tap 64
          if (frame_cycle == 6'd2 && count_settle) chosen <= lower_found || run_found;

          // settle steps from the LOADN, back to the last Locked tap when no
          // step found the pattern
          if (plan_settle) begin
            plan_steps <= 1'b1;
            plan_down  <= SETTLE[settle_index][6];
          end

          if (frame_cycle == 6'd47 && realign_pending) begin
            state           <= SEARCH;
            realign_pending <= 1'b0;
          end

          // The last confirmation can still come at cycle 0, so a failed
          // Alignment hands over to Search only then. Search takes a pattern
          // that has ended since the period boundary, as after Locked, and a
          // lock in the same cycle overrides the hand-over.
          if (confirm_end) state <= SEARCH;
          if (handover) begin
            state           <= SEARCH;
            frame_cycle     <= '0;
            deferred        <= 1'b1;
            realign_pending <= 1'b0;
          end

          // The second confirmation frame restarts the frame timing on the pattern.
          if (lock_start) begin
            frame_cycle <= '0;
            state       <= LOCKED;
          end
        end

        LOCKED: begin
          // The choice holds through Locked, and the home plan is read only
          // in Alignment, so it is copied here rather than at lock_start.
          home_index <= chosen_sum;

          // A hand-over in the cycle of the lock has set deferred.
          deferred <= 1'b0;

          // A pattern that ends up to three bits after this frame is
          // visible only now, and it belongs to the first Search period.
          if (frame_cycle == 6'd47 && (!match[skip] || crc_limit || realign_pending)) begin
            state           <= SEARCH;
            realign_pending <= 1'b0;
            if (late_match) begin
              frame_cycle <= '0;
              deferred    <= 1'b1;
            end
          end
        end

        default: state <= SEARCH;
      endcase
    end
  end

  // The choice has its own enable to keep it off the state decode. A joined
  // run is always taken as the lower one.
  always_ff @(posedge clock) begin
    if (!reset && state == ALIGNMENT && frame_cycle == 6'd2 && count_settle) begin
      chosen_code <= take_lower ? lower_code : run_code;
      chosen_sum  <= 5'(ripple_add(9'({take_lower ? ~lower_last : run_first}),
                                  9'({!take_lower, joined, take_lower && !joined ? ~lower_first : run_last}), 1'b0));
    end
  end

  // Without a run the index is that of the last Lock's plan. The selection
  // also keeps synthesis from turning the table into a ROM whose read
  // register takes the place of chosen_sum, which put the table into the
  // path of the sum.
  assign settle_index = chosen ? chosen_sum : home_index;

  // plan step counts
  assign plan_scan   = state == ALIGNMENT && frame_cycle == 6'd1 && count_scan;
  assign plan_settle = state == ALIGNMENT && frame_cycle == 6'd3 && count_settle;
  assign plan_count  = plan_settle ? SETTLE[settle_index][5:0] : count_first ? 6'd1 : count_middle ? 6'd8 : 6'd9;

  // CRC FAILURE COUNT
  // crc_checked comes only in Locked. The check that reaches CRC_LIMIT also
  // ends Locked before the next one, so the count never passes the limit
  // and three bits hold it. Only Locked reads the count, so it is cleared
  // in every other state rather than at lock_start.
  if (CRC_LIMIT != 4) begin : crc_limit_check
    $error("the CRC failure count is written out for a limit of 4");
  end

  always_ff @(posedge clock) begin
    if (reset || state != LOCKED) begin
      crc_history <= '0;
      crc_count   <= '0;
    end else if (crc_checked) begin
      crc_history <= {crc_history[CRC_HISTORY-2:0], !crc_good};
      if (!crc_good && !crc_history[CRC_HISTORY-1])
        crc_count <= {crc_count[1:0] == 2'b11, crc_count[1] ^ crc_count[0], !crc_count[0]};
      else if (crc_good && crc_history[CRC_HISTORY-1])
        crc_count <= {1'b0, crc_count[1] ~^ crc_count[0], !crc_count[0]};
    end
  end

  assign crc_limit = crc_count[2];

  // Skip follows the pattern that starts Search's last frame, Alignment or Locked.
  assign late_match = state == LOCKED && frame_cycle == 6'd47 && !match[skip] && !realign_pending
                      && match_any && match_skip < skip;

  // At cycle 0 of Alignment frame 0 the count flags still hold the count of
  // the Search frame before it, so frame_count itself tells frame 18 apart.
  assign confirm_end = state == ALIGNMENT && count_confirm && frame_count[4] && frame_cycle == 6'd0;
  assign handover    = match_any && (confirm_end || (state == ALIGNMENT && count_confirm && frame_cycle == 6'd47
                                                     && match_skip < skip && !realign_pending));

  always_comb begin
    skip_next = skip;
    if ((state == SEARCH && !deferred && match_any) || late_match || handover)
      skip_next = match_skip;
    if (lock_start) skip_next = match_skip;
  end

  always_ff @(posedge clock) begin
    if (reset) skip <= '0;
    else       skip <= skip_next;
  end

  // HEADER POSITION
  // The frame's cycle 0 is placed against the local grid and wrapped to
  // the nearest boundary. The wrap, the window test and the event levels'
  // wrap depend on the grid cycle and the bias alone, so they come from one
  // table.
  function automatic logic [2:0] placement_table(input logic [8:0] address);
    int raw = 4 * int'(address[8:3]) - int'(address[2:0]);
    int position = raw >= 96 ? raw - 192 : raw;
    return {position >= LEVEL_WRAP, raw >= 96, position >= WINDOW_EARLY && position <= 24};
  endfunction

  function automatic logic [511:0][2:0] placement_tables();
    for (int a = 0; a < 512; a++) placement_tables[a] = placement_table(9'(a));
  endfunction

  localparam logic [511:0][2:0] PLACEMENT = placement_tables();

  // Only a Locked frame's cycle 0 reads the bias. Skip changes before such a
  // cycle only at lock_start, where the match has the skip of chosen_code,
  // so the bias is taken from chosen_code in Alignment and from skip
  // otherwise. Neither skip_next nor lock_start, whose decision path failed
  // the right gearing clock at full size, reaches it.
  logic [2:0]        bias;                    // skip + grid_bit
  logic              wrap;
  logic [6:0]        wrapped_cycle;           // grid cycle less 48 on a wrap
  logic signed [8:0] raw_position;
  logic              raw_wrap;
  logic [7:0]        raw_index;
  logic              header_taken;
  logic [7:0]        frame_index;
  logic              in_window;
  logic              level_next;              // the header sets the next event's levels

  always_comb begin
    wrap = PLACEMENT[{grid_cycle, bias}][1];
    wrapped_cycle[3:0] = grid_cycle[3:0];
    wrapped_cycle[4]   = grid_cycle[4] ^ wrap;
    wrapped_cycle[5]   = grid_cycle[5] ^ (grid_cycle[4] && wrap);
    wrapped_cycle[6]   = wrap ^ (grid_cycle[5] && grid_cycle[4] && wrap);
  end

  always_ff @(posedge clock) begin
    bias <= 3'(state == ALIGNMENT ? chosen_code[1:0] : skip) + 3'(grid_bit);
    if (frame_cycle == 6'd0) begin
      raw_position <= ripple_add({wrapped_cycle, 2'b00}, ~9'(bias), 1'b1);
      raw_wrap     <= wrap;
      raw_index    <= grid_index;
    end
  end

  // COUNTERS
  // Each event flips its toggle, and the Ethernet domain counts the flips.
  // The toggles have no reset, because a cleared toggle would count as an
  // event, so the counts keep through bunch-domain resets.
  localparam int COUNTERS = 3;

  logic [COUNTERS-1:0] count_event;

  /* verilator lint_off PROCASSINIT */
  logic [COUNTERS-1:0] toggle = '0;
  /* verilator lint_on PROCASSINIT */

  assign count_event[0] = !reset && crc_checked && !crc_good;
  assign count_event[1] = !reset && state == LOCKED && frame_cycle == 6'd47
                          && (!match[skip] || crc_limit || realign_pending);
  assign count_event[2] = !reset && header_strobe && !in_window;

  always_ff @(posedge clock) toggle <= toggle ^ count_event;

  assign event_index  = frame_index;
  assign count_toggle = toggle;

  // WORDS, CRC AND WRITES
  // Word w of a Locked frame is in aligned[11:0] at frame cycle 3w + 4, so
  // the tower entries are complete at cycles 13, 22, 31 and 40 and the CRC
  // word at 43. The CRC takes the nibbles of words 0 to 13 at cycles 1 to
  // 42, so a good frame leaves a zero remainder. The CRC register runs on
  // through cycle 47 without a hold, because only cycle 43 reads it.
  logic       tower_write;
  logic [1:0] tower_entry;
  logic       status_write;
  logic [3:0] seen;                           // in-window header per slot
  logic       missing_pending;
  logic [7:0] missing_index;
  logic       missing_write;

  always_ff @(posedge clock) begin
    nibble  <= history[{3'b000, skip} +: 4];
    aligned <= {aligned[31:0], nibble};
    if (frame_cycle == 6'd0) crc <= CRC_INITIAL;
    else                     crc <= crc_step(crc, nibble);
    if (frame_cycle == 6'd4) event_number <= aligned[11:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      header_taken       <= 1'b0;
      header_strobe      <= 1'b0;
      header_position    <= '0;
      in_window          <= 1'b1;
      level_next         <= 1'b0;
      header_skip        <= '0;
      frame_index        <= '0;
      window_miss        <= 1'b0;
      tower_write        <= 1'b0;
      tower_entry        <= '0;
      status_write       <= 1'b0;
      clamped            <= 1'b0;
      crc_good           <= 1'b0;
      crc_checked        <= 1'b0;
    end else begin
      header_taken  <= state == LOCKED && frame_cycle == 6'd0;
      header_strobe <= header_taken;
      tower_write   <= state == LOCKED && (frame_cycle == 6'd12 || frame_cycle == 6'd21
                                           || frame_cycle == 6'd30 || frame_cycle == 6'd39);
      status_write  <= state == LOCKED && frame_cycle == 6'd43;
      crc_checked   <= state == LOCKED && frame_cycle == 6'd43;

      // The window flags are read from the header strobe on, so they are
      // taken at cycle 0, a cycle before the position.
      if (state == LOCKED && frame_cycle == 6'd0) begin
        in_window  <= PLACEMENT[{grid_cycle, bias}][0];
        level_next <= PLACEMENT[{grid_cycle, bias}][2];
      end

      if (header_taken) begin
        header_position <= raw_position;
        frame_index     <= raw_index + 8'(raw_wrap);
        header_skip     <= skip;
      end

      if (header_strobe) begin
        window_miss <= !in_window;
      end

      // entry e is written after cycle 9e + 12, whose low two bits are e
      tower_entry <= frame_cycle[1:0];

      if (frame_cycle == 6'd0) clamped <= 1'b0;
      else if (tower_write && (aligned[35:34] != '0 || aligned[23:22] != '0 || aligned[11:10] != '0))
        clamped <= 1'b1;

      if (frame_cycle == 6'd43) crc_good <= crc == '0;
    end
  end

  // MISSING ENTRIES
  // The check of an event index comes once its window has closed, guard
  // band included, and well before the processing domain reads the slot.
  // An index without an in-window header gets a status entry with all flags
  // clear, written in a cycle that the frame leaves free. The check clears
  // the flag of the index two ahead rather than its own, because the left
  // grid passes an index twice when it takes a later timing, and a second
  // check must still find the header.
  assign missing_write = missing_pending && !tower_write && !status_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      seen            <= '0;
      missing_pending <= 1'b0;
      missing_index   <= '0;
    end else begin
      if (header_strobe && in_window)
        seen[frame_index[1:0]] <= 1'b1;

      if (grid_cycle == 6'(WATCHDOG_CYCLE)) begin
        seen[2'(grid_index[1:0] + 2'd2)] <= 1'b0;
        if (!seen[grid_index[1:0]]) begin
          missing_pending <= 1'b1;
          missing_index   <= grid_index;
        end
      end else if (missing_write) begin
        missing_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    write_enable = tower_write || status_write || missing_write;
    if (tower_write) begin
      write_address = {frame_index[1:0], 1'b0, tower_entry};
      write_data    = aligned;
    end else if (status_write) begin
      // The frame's header strobe has always set window_miss by now.
      write_address = {frame_index[1:0], 3'd4};
      write_data    = {frame_index, event_number, crc_good, 1'b1, !window_miss, clamped,
                       12'(header_position)};
    end else begin
      write_address = {missing_index[1:0], 3'd4};
      write_data    = {missing_index, 28'd0};
    end
  end

  // EVENT LEVELS
  // The grid counts each event's Locked and outside links from one pair of
  // levels per index parity. A Locked header sets the pair of its own event,
  // or of the next one from LEVEL_WRAP on, and the pair of the next event is
  // cleared at CLEAR_CYCLE, long after the grid has taken the event two
  // before and long before the earliest header of the next one. Cycle 3 is
  // the one that the left grid loads at each boundary, so every copy of the
  // grid passes it with each index it takes.
  always_ff @(posedge clock) begin
    if (reset) begin
      event_locked  <= '0;
      event_outside <= '0;
    end else begin
      if (grid_cycle == 6'(CLEAR_CYCLE)) begin
        event_locked[~grid_index[0]]  <= 1'b0;
        event_outside[~grid_index[0]] <= 1'b0;
      end
      if (header_strobe) begin
        event_locked[frame_index[0] ^ level_next]  <= 1'b1;
        event_outside[frame_index[0] ^ level_next] <= !in_window;
      end
    end
  end

  assign locked = state == LOCKED;

endmodule
