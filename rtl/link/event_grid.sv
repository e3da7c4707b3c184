// Event grid of the right gearing domain: reference acquisition, stored offsets and markers.
module event_grid #(
  parameter int REFERENCE_LINKS = 9,   // bank 3, links 18 to 26
  parameter int LINKS = 36,
  parameter int COLLECT_CYCLE = 27,    // headers of the interval are all in by here
  parameter int MARKER_CYCLE = 6,      // one interval plus this after the boundary
  parameter int LEVEL_CYCLE = 42,      // the event levels of the interval's own event are taken here
  parameter int RESTART_CYCLE = 33,    // cycle of the new timing at which the grid moves
  parameter int ACQUIRE_TIMEOUT = 256, // event intervals
  parameter int REACQUIRE_EVENTS = 4,
  parameter int COPIES = 18            // receivers of links 18 to 35
) (
  input  logic                                   clock,          // right gearing clock
  input  logic                                   reset,          // bunch-domain reset
  input  logic                                   offset_reset,   // power-on only

  // bank 3 receivers, same clock
  input  logic [REFERENCE_LINKS-1:0]             header_strobe,
  input  logic [REFERENCE_LINKS-1:0][8:0]        header_position,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REFERENCE_LINKS-1:0][1:0]        header_skip,    // unused, the restart comes from the position
  /* verilator lint_on UNUSEDSIGNAL */

  // every link, one pair of levels per index parity, synchronized
  input  logic [LINKS-1:0][1:0]                  event_locked,
  input  logic [LINKS-1:0][1:0]                  event_outside,
  input  logic [LINKS-1:0]                       link_mask,

  // host offset load, used at the next acquisition
  input  logic                                   offset_write,
  input  logic [3:0]                             offset_link,    // 0 to 8 for links 18 to 26
  input  logic [9:0]                             offset_value,   // 9 valid, 8:0 signed bits
  output logic [REFERENCE_LINKS-1:0][9:0]        offsets,

  // grid
  output logic [5:0]                             grid_cycle,
  output logic [COPIES-1:0][5:0]                 link_cycle,     // one copy per receiver
  output logic [COPIES-1:0][7:0]                 link_index,
  output logic [1:0]                             grid_bit,
  output logic [7:0]                             grid_index,
  output logic [7:0]                             grid_index_gray,

  // processing domain and transmitters
  output logic                                   marker_toggle,
  output logic [7:0]                             marker_index,
  output logic [3:0]                             frame_due,      // per index low bits
  output logic                                   restarted,      // one cycle, grid moved

  // status
  output logic                                   acquired,
  output logic                                   provisional,
  output logic [15:0]                            acquisitions
);

  localparam int SELECT_BITS = $clog2(REFERENCE_LINKS + 1);

  // GRID COUNTER
  logic       restart;
  logic [5:0] restart_cycle;
  logic [1:0] restart_bit;
  logic [7:0] restart_step;                   // -1, 0 or +1
  logic [7:0] index_next;

  always_comb begin
    if (reset)                   index_next = '0;
    else if (restart)            index_next = grid_index + restart_step;
    else if (grid_cycle == 6'd47) index_next = grid_index + 8'd1;
    else                         index_next = grid_index;
  end

  always_ff @(posedge clock) begin
    grid_index <= index_next;
    if (reset) begin
      grid_cycle <= '0;
      grid_bit   <= '0;
    end else if (restart) begin
      grid_cycle <= restart_cycle;
      grid_bit   <= restart_bit;
    end else begin
      grid_cycle <= grid_cycle == 6'd47 ? 6'd0 : grid_cycle + 6'd1;
    end
  end

  // The left grid copy takes a new timing only when it sees the index
  // change, so the Gray index is formed from the next index and changes
  // together with grid_index rather than a cycle after it.
  always_ff @(posedge clock) grid_index_gray <= index_next ^ (index_next >> 1);

  // Each receiver has its own copy of the cycle and index. With one copy
  // per bank, synthesis shared the receivers' window and watchdog decode
  // between them, and the placed paths ran from the copy to one receiver's
  // decode and on to the others.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clock) begin
      if (reset) begin
        link_cycle[copy] <= '0;
        link_index[copy] <= '0;
      end else if (restart) begin
        link_cycle[copy] <= restart_cycle;
        link_index[copy] <= link_index[copy] + restart_step;
      end else begin
        link_cycle[copy] <= link_cycle[copy] == 6'd47 ? 6'd0 : link_cycle[copy] + 6'd1;
        if (link_cycle[copy] == 6'd47) link_index[copy] <= link_index[copy] + 8'd1;
      end
    end
  end

  // HEADER COLLECTION
  // Positions are relative to the current grid, so after an acquisition the
  // reference header sits at zero. A header strobes two cycles after its
  // frame cycle 0, so one at 95 bits strobes by cycle 27. One at -92 bits
  // or earlier of the next event can strobe in cycle 26 or 27 too, and its
  // negative position tells it apart, so it is held for the next collect.
  logic [REFERENCE_LINKS-1:0]             seen;
  logic [REFERENCE_LINKS-1:0][8:0]        seen_position;
  logic [REFERENCE_LINKS-1:0]             ahead;         // next event's header, now
  logic [REFERENCE_LINKS-1:0]             held;          // next event's header, a cycle before the collect
  logic [REFERENCE_LINKS-1:0][8:0]        held_position;
  logic [REFERENCE_LINKS-1:0]             candidate;     // snapshot: Locked, unmasked, header seen
  logic [REFERENCE_LINKS-1:0][8:0]        position;
  logic [REFERENCE_LINKS-1:0]             unmasked;
  logic                                   collect;

  logic                                   collected;

  assign collect = grid_cycle == 6'(COLLECT_CYCLE) && !restart;

  always_ff @(posedge clock) collected <= collect && !reset;

  always_comb
    for (int i = 0; i < REFERENCE_LINKS; i++)
      ahead[i] = header_strobe[i] && header_position[i][8]
                 && (grid_cycle == 6'(COLLECT_CYCLE - 1) || grid_cycle == 6'(COLLECT_CYCLE));

  always_ff @(posedge clock) begin
    held          <= ahead & {REFERENCE_LINKS{grid_cycle == 6'(COLLECT_CYCLE - 1) && !restart}};
    held_position <= header_position;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      seen          <= '0;
      seen_position <= '0;
      candidate     <= '0;
      position      <= '0;
      unmasked      <= '0;
    end else begin
      for (int i = 0; i < REFERENCE_LINKS; i++)
        if (header_strobe[i] && !ahead[i]) begin
          seen[i]          <= 1'b1;
          seen_position[i] <= header_position[i];
        end
      if (collect) begin
        for (int i = 0; i < REFERENCE_LINKS; i++) begin
          candidate[i]     <= (seen[i] || (header_strobe[i] && !ahead[i])) && !link_mask[18 + i];
          position[i]      <= header_strobe[i] && !ahead[i] ? header_position[i] : seen_position[i];
          unmasked[i]      <= !link_mask[18 + i];
          seen[i]          <= held[i] || ahead[i];
          seen_position[i] <= ahead[i] ? header_position[i] : held_position[i];
        end
      end
    end
  end

  // STORED OFFSETS
  // Only power-on clears them, so they survive bunch-clock loss.
  logic                             offset_store;
  logic [REFERENCE_LINKS-1:0][8:0]  measured;

  always_ff @(posedge clock or posedge offset_reset) begin
    if (offset_reset) begin
      offsets <= '0;
    end else if (offset_store) begin
      for (int i = 0; i < REFERENCE_LINKS; i++)
        offsets[i] <= {candidate[i], measured[i]};
    end else if (offset_write && int'(offset_link) < REFERENCE_LINKS) begin
      offsets[offset_link] <= offset_value;
    end
  end

  // EVALUATION
  // Two passes per interval, one link per cycle. The first takes the
  // Boyer-Moore vote on header minus offset and checks each header for the
  // earliest beside it, and the second counts the majority value. The
  // decision falls in cycle 1 of the next interval.
  typedef enum logic [2:0] {IDLE, VOTE, COUNT, FLUSH, PREPARE, DECIDE} pass_t;

  pass_t                  pass;
  logic [SELECT_BITS-1:0] select;
  logic                   earliest_found;
  logic [SELECT_BITS-1:0] earliest;
  logic signed [7:0]      vote_value;
  logic [SELECT_BITS-1:0] vote_weight;
  logic [SELECT_BITS-1:0] vote_count;
  logic [SELECT_BITS-1:0] valid_count;
  logic [SELECT_BITS-1:0] vote_link;
  logic                   vote_link_found;

  logic signed [8:0] selected_position;
  logic [SELECT_BITS-1:0] checked;
  logic              check_valid;
  logic              check_ok;
  logic signed [7:0] displacement [REFERENCE_LINKS];
  logic [REFERENCE_LINKS-1:0] with_offset;
  logic [REFERENCE_LINKS-1:0] follows;
  logic signed [9:0] difference [REFERENCE_LINKS];

  always_comb begin
    for (int i = 0; i < REFERENCE_LINKS; i++)
      with_offset[i] = candidate[i] && offsets[i][9];
    // every other candidate within 96 bits after the selected one, modulo 192
    for (int j = 0; j < REFERENCE_LINKS; j++)
      follows[j] = !candidate[j] || (difference[j] >= 0 && difference[j] < 10'sd96) || difference[j] < -10'sd96;
  end

  // Registered, since the earliest link is settled well before the store.
  // The difference is taken modulo 192, because the headers may straddle
  // the boundary at which positions wrap.
  logic [8:0] earliest_position;

  always_ff @(posedge clock) begin
    earliest_position <= position[earliest];
    for (int i = 0; i < REFERENCE_LINKS; i++) begin
      automatic logic signed [9:0] gap = 10'(signed'(position[i])) - 10'(signed'(earliest_position));
      measured[i] <= 9'(gap < 0 ? gap + 10'sd192 : gap);
    end
  end

  // Header minus offset, modulo 192 into -96 to 95, registered because the
  // snapshot holds for the pass. Since 192 is three times 64, the low six
  // bits of the difference stay, and a table of its bits 9:5 gives the two
  // bits above them, so the wrap adds one LUT level to the subtraction.
  function automatic logic [31:0][1:0] wrap_table();
    for (int a = 0; a < 32; a++) begin
      int high = a >= 16 ? (a >> 1) - 16 : a >> 1;        // bits 9:6, signed
      int third = (high % 3 + 3) % 3;
      wrap_table[a] = 2'(third == 0 ? 0 : third == 2 ? -1 : a % 2 == 1 ? -2 : 1);
    end
  endfunction

  localparam logic [31:0][1:0] WRAP = wrap_table();

  always_ff @(posedge clock)
    for (int i = 0; i < REFERENCE_LINKS; i++) begin
      automatic logic [9:0] gap = 10'(signed'(position[i])) - 10'(signed'(offsets[i][8:0]));
      displacement[i] <= {WRAP[gap[9:5]], gap[5:0]};
    end

  // The check of one candidate takes two registered steps, the differences
  // and then their ranges, and is taken two cycles later.
  logic [SELECT_BITS-1:0]     difference_link;
  logic                       difference_valid;
  logic                       difference_candidate;
  logic                       check_candidate;
  logic [REFERENCE_LINKS-1:0] follows_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      selected_position    <= '0;
      difference_link      <= '0;
      difference_valid     <= 1'b0;
      difference_candidate <= 1'b0;
      checked              <= '0;
      check_valid          <= 1'b0;
      check_candidate      <= 1'b0;
      follows_taken        <= '0;
    end else begin
      selected_position    <= position[pass == VOTE && select != SELECT_BITS'(REFERENCE_LINKS - 1) ? select + 1'b1 : '0];
      for (int j = 0; j < REFERENCE_LINKS; j++)
        difference[j] <= 10'(signed'(position[j])) - 10'(signed'(selected_position));
      difference_link      <= select;
      difference_valid     <= pass == VOTE;
      difference_candidate <= candidate[select];
      follows_taken        <= follows;
      checked              <= difference_link;
      check_valid          <= difference_valid;
      check_candidate      <= difference_candidate;
    end
  end

  assign check_ok = check_candidate && &follows_taken;

  // One link of the vote or count pass, read out for the next cycle
  pass_t                  item_pass;
  logic                   item_valid;
  logic signed [7:0]      item_displacement;
  logic [SELECT_BITS-1:0] item_link;

  always_ff @(posedge clock) begin
    item_pass         <= pass;
    item_valid        <= with_offset[select] && (pass == VOTE || pass == COUNT);
    item_displacement <= displacement[select];
    item_link         <= select;
  end

  // ACQUISITION STATE
  logic        all_locked;
  logic        any_locked;
  logic [8:0]  timeout;
  logic        timing;
  logic [2:0]  displaced;
  logic        pending;
  logic [8:0]  pending_age;
  logic        waiting;                       // for the restart cycle
  logic signed [7:0] chosen_move;             // bits, positive when the new reference is later
  logic        chosen_provisional;
  logic [6:0]  locked_taken;
  logic [6:0]  outside_taken;
  logic        pass_stale;                    // the grid moved after the snapshot
  logic        decide_stored;                 // a Locked link has a valid offset
  logic [SELECT_BITS-1:0] decide_link;
  logic        decide_all;
  logic        decide_any;
  logic        decide_moved;                  // this event counts towards a re-acquisition

  always_comb begin
    all_locked = 1'b1;
    any_locked = 1'b0;
    for (int i = 0; i < REFERENCE_LINKS; i++) begin
      if (unmasked[i] && !candidate[i]) all_locked = 1'b0;
      if (candidate[i]) any_locked = 1'b1;
    end
    all_locked = all_locked && any_locked;
  end

  // LINK COUNTS
  // Each receiver sets the pair of levels of an event's index parity at its
  // header of that event and clears the pair at cycle 3 of the interval
  // before the event. The pair of the interval's own event has therefore
  // settled by cycle 30, when a header 95 bits late has passed a left link's
  // synchronizer, and holds until cycle 5 of the next interval, when the
  // clear of a right link's pair has passed the top level's register. It is
  // taken at LEVEL_CYCLE, and the sample is counted in two registered steps
  // of six links each, ready for the decision.
  logic [LINKS-1:0] locked_sample;
  logic [LINKS-1:0] outside_sample;
  logic [5:0][2:0]  locked_part;
  logic [5:0][2:0]  outside_part;

  always_ff @(posedge clock)
    if (grid_cycle == 6'(LEVEL_CYCLE))
      for (int i = 0; i < LINKS; i++) begin
        locked_sample[i]  <= event_locked[i][grid_index[0]] && !link_mask[i];
        outside_sample[i] <= event_outside[i][grid_index[0]] && !link_mask[i];
      end

  always_ff @(posedge clock) begin
    for (int group = 0; group < 6; group++) begin
      automatic logic [2:0] locked_sum = '0;
      automatic logic [2:0] outside_sum = '0;
      for (int i = 6 * group; i < 6 * group + 6 && i < LINKS; i++) begin
        locked_sum  = locked_sum + 3'(locked_sample[i]);
        outside_sum = outside_sum + 3'(outside_sample[i]);
      end
      locked_part[group]  <= locked_sum;
      outside_part[group] <= outside_sum;
    end
    locked_taken  <= 7'(locked_part[0]) + 7'(locked_part[1]) + 7'(locked_part[2])
                   + 7'(locked_part[3]) + 7'(locked_part[4]) + 7'(locked_part[5]);
    outside_taken <= 7'(outside_part[0]) + 7'(outside_part[1]) + 7'(outside_part[2])
                   + 7'(outside_part[3]) + 7'(outside_part[4]) + 7'(outside_part[5]);
  end

  // RESTART VALUES
  // The chosen link's header lies chosen_move bits after its offset, or
  // after the reference when no offset is stored, and chosen_move lies
  // between -96 and 95 as a header position does, so the grid moves by it.
  // The move is made at the old cycle restart_at, chosen so that the new
  // grid then stands at RESTART_CYCLE. That cycle lies between the last
  // header of one event and the first of the next, so no event is judged on
  // both grids. Counted from the interval of the decision, the restart falls
  // between its cycle 8, for a move 96 bits earlier, and cycle 8 of the
  // following interval, for 95 bits later. restart_later marks the second
  // case, since cycles 0 to 8 occur in both.
  logic signed [10:0] restart_lead;           // 4 - grid_bit - chosen_move
  logic [5:0]         restart_at;
  logic               restart_later;          // restart_at lies in the interval after the decision's

  assign restart_cycle = 6'(RESTART_CYCLE);

  always_ff @(posedge clock) begin
    automatic int steps = (int'(restart_lead) + 3) >>> 2;
    automatic int at = RESTART_CYCLE - steps;
    restart_lead  <= 11'sd4 - 11'(grid_bit) - 11'(chosen_move);
    restart_bit   <= 2'(-restart_lead);
    restart_at    <= 6'(at >= 48 ? at - 48 : at < 0 ? at + 48 : at);
    restart_later <= at >= 48;
  end

  // The new interval keeps the index of the old interval whose boundary lies
  // nearest to its own, so that an index names the same event before and
  // after the restart. With c the old cycle of the restart and r the new
  // one, the new boundary lies 4 (c + 1 - r) + restart_bit - grid_bit bits
  // after the old one. The index steps back when that is below -96 and on
  // when it is 96 or more, the same split as a header position's wrap. Only
  // at c + 1 - r = -24 or 24 do the grid bits decide. The step is taken a
  // cycle ahead, with the cycle before 0 counted as -1.
  localparam int STEP_BACK_CYCLE = RESTART_CYCLE - 26;   // c - 1 where c + 1 - r = -24
  localparam int STEP_ON_CYCLE = RESTART_CYCLE + 22;     // c - 1 where c + 1 - r = 24

  logic signed [7:0] step_cycle;
  logic              bit_back;                // the new grid bit below the old one

  always_comb begin
    step_cycle = grid_cycle == 6'd47 ? -8'sd1 : 8'(grid_cycle);
    bit_back   = restart_bit < grid_bit;
  end

  always_ff @(posedge clock) begin
    if (step_cycle < 8'(STEP_BACK_CYCLE) || (step_cycle == 8'(STEP_BACK_CYCLE) && bit_back))
      restart_step <= 8'hFF;
    else if (step_cycle > 8'(STEP_ON_CYCLE) || (step_cycle == 8'(STEP_ON_CYCLE) && !bit_back))
      restart_step <= 8'd1;
    else
      restart_step <= 8'd0;
  end

  // The restart values settle three cycles after the decision, in cycle 4,
  // before the earliest restart at cycle 8. The restart is registered from
  // the cycle before, in which restart_at has already settled and waiting,
  // restart_settle, restart_crossed and the cycle count move only as below,
  // so it is high exactly when waiting, restart_settle == 0, grid_cycle ==
  // restart_at and restart_crossed or not restart_later, and it leaves the
  // compare out of its loads.
  logic [2:0] restart_settle;
  logic       restart_crossed;                // a boundary since the decision
  logic       restart_next;

  assign restart_next = waiting && !restart && restart_settle <= 3'd1
                        && (grid_cycle == 6'd47 ? 6'd0 : grid_cycle + 6'd1) == restart_at
                        && (!restart_later || restart_crossed || grid_cycle == 6'd47);

  always_ff @(posedge clock) begin
    if (reset) restart <= 1'b0;
    else       restart <= restart_next;
  end

  always_ff @(posedge clock) begin
    if (reset || !waiting)       restart_crossed <= 1'b0;
    else if (grid_cycle == 6'd47) restart_crossed <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pass               <= IDLE;
      select             <= '0;
      earliest_found     <= 1'b0;
      earliest           <= '0;
      vote_value         <= '0;
      vote_weight        <= '0;
      vote_count         <= '0;
      valid_count        <= '0;
      vote_link          <= '0;
      vote_link_found    <= 1'b0;
      acquired           <= 1'b0;
      provisional        <= 1'b0;
      timeout            <= '0;
      timing             <= 1'b0;
      displaced          <= '0;
      pending            <= 1'b0;
      pending_age        <= '0;
      waiting            <= 1'b0;
      restart_settle     <= '0;
      chosen_move        <= '0;
      pass_stale         <= 1'b0;
      chosen_provisional <= 1'b0;
      offset_store       <= 1'b0;
      decide_stored      <= 1'b0;
      decide_link        <= '0;
      decide_all         <= 1'b0;
      decide_any         <= 1'b0;
      decide_moved       <= 1'b0;
    end else begin
      offset_store <= 1'b0;
      if (restart_settle != '0) restart_settle <= restart_settle - 3'd1;
      if (restart)        pass_stale <= 1'b1;
      else if (collected) pass_stale <= 1'b0;

      if (check_valid && check_ok && !earliest_found) begin
        earliest_found <= 1'b1;
        earliest       <= checked;
      end

      // Boyer-Moore vote and count on the link read out a cycle earlier
      if (item_valid && item_pass == VOTE) begin
        valid_count <= valid_count + 1'b1;
        if (vote_weight == '0) begin
          vote_value  <= item_displacement;
          vote_weight <= 1;
        end else if (item_displacement == vote_value) begin
          vote_weight <= vote_weight + 1'b1;
        end else begin
          vote_weight <= vote_weight - 1'b1;
        end
      end
      if (item_valid && item_pass == COUNT && item_displacement == vote_value && vote_weight != '0) begin
        vote_count <= vote_count + 1'b1;
        if (!vote_link_found) begin
          vote_link_found <= 1'b1;
          vote_link       <= item_link;
        end
      end

      case (pass)
        IDLE:
          if (collected) begin
            pass           <= VOTE;
            select         <= '0;
            earliest_found <= 1'b0;
            earliest       <= '0;
            vote_weight    <= '0;
            valid_count    <= '0;
          end

        VOTE: begin
          if (select == SELECT_BITS'(REFERENCE_LINKS - 1)) begin
            pass            <= COUNT;
            select          <= '0;
            vote_count      <= '0;
            vote_link_found <= 1'b0;
          end else begin
            select <= select + 1'b1;
          end
        end

        COUNT:
          if (select == SELECT_BITS'(REFERENCE_LINKS - 1)) pass <= FLUSH;
          else select <= select + 1'b1;

        FLUSH: pass <= PREPARE;

        // the decision's inputs, registered
        PREPARE: begin
          automatic logic majority = vote_weight != '0 && 2 * int'(vote_count) > int'(valid_count);
          automatic logic lowest_found = 1'b0;
          automatic logic [SELECT_BITS-1:0] lowest = '0;
          for (int i = REFERENCE_LINKS - 1; i >= 0; i--)
            if (with_offset[i]) begin
              lowest_found = 1'b1;
              lowest       = SELECT_BITS'(i);
            end
          pass           <= DECIDE;
          decide_stored  <= lowest_found;
          decide_link    <= lowest_found ? (majority ? vote_link : lowest) : (earliest_found ? earliest : lowest);
          decide_all     <= all_locked;
          decide_any     <= any_locked;
          decide_moved   <= (locked_taken != 0 && 2 * int'(outside_taken) > int'(locked_taken))
                            || (majority && vote_value != 0);
        end

        // A pass whose snapshot the grid has since moved decides nothing. The
        // event that completes a re-acquisition's four acquires at once, so
        // the grid moves before the next event's status is read.
        DECIDE: begin
          automatic logic starting = 1'b0;
          automatic logic [8:0] age = pending ? pending_age : '0;
          automatic logic want;
          automatic logic timed_out = timing && timeout == 9'(ACQUIRE_TIMEOUT);
          pass <= IDLE;

          if (!pass_stale) begin
            // first acquisition waits for every bank 3 link or the time-out
            if (decide_any) timing <= 1'b1;
            if (timing && timeout != 9'(ACQUIRE_TIMEOUT)) timeout <= timeout + 1'b1;

            // re-acquisition after four displaced events in a row
            if (acquired && !pending) begin
              if (!decide_moved)                                  displaced <= '0;
              else if (int'(displaced) == REACQUIRE_EVENTS - 1) starting = 1'b1;
              else                                                displaced <= displaced + 1'b1;
              if (provisional && decide_all) starting = 1'b1;
            end
            if (starting) displaced <= '0;
            if (pending || starting) begin
              pending <= 1'b1;
              if (age != 9'(ACQUIRE_TIMEOUT)) pending_age <= age + 1'b1;
            end

            want = decide_any && (!acquired ? decide_all || timed_out
                                            : (pending || starting) && (decide_all || age == 9'(ACQUIRE_TIMEOUT)));
            if (want && !waiting) begin
              waiting            <= 1'b1;
              restart_settle     <= 3'd3;
              chosen_move        <= decide_stored ? displacement[decide_link] : 8'(signed'(position[decide_link]));
              chosen_provisional <= !decide_stored && !decide_all;
              if (decide_all && !decide_stored) offset_store <= 1'b1;
            end
          end
        end

        default: pass <= IDLE;
      endcase

      if (restart) begin
        waiting     <= 1'b0;
        acquired    <= 1'b1;
        provisional <= chosen_provisional;
        pending     <= 1'b0;
        displaced   <= '0;
      end
    end
  end

  always_ff @(posedge clock or posedge offset_reset) begin
    if (offset_reset)   acquisitions <= '0;
    else if (restart)   acquisitions <= acquisitions + 1'b1;
  end

  assign restarted = restart;

  // EVENT MARKER
  // The marker of index n toggles MARKER_CYCLE cycles into interval n + 1.
  // A restart can jump over that cycle, so a marker still open is given up
  // to MARKER_LATE cycles late. Three cycles are the two processing cycles
  // that the transmit buffer's margin holds above its minimum. A marker whose output slot would start less than an
  // interval after the previous marker's slot is dropped with its frame.
  // A slot starts at four bits per grid cycle plus grid_bit, so the test is
  // exact to the bit, and the processing domain never sees two event starts
  // closer than 32 cycles.
  localparam int MARKER_LATE = 3;

  // The compares of since_marker with 47 plus each lateness are registered
  // from its value of the cycle before, and handled + 1 is kept beside
  // handled, so that no adder or compare of a count stands in front of the
  // marker's enables.
  logic [6:0] since_marker;
  logic [MARKER_LATE:0] since_above;          // since_marker > 47 + k
  logic [MARKER_LATE:0] since_equal;          // since_marker == 47 + k
  logic [1:0] marker_bit;                     // grid_bit of the last marker
  logic [7:0] handled;                        // last index given or dropped
  logic [7:0] handled_after;                  // handled + 1
  logic [7:0] marker_next;
  logic [1:0] lateness;
  logic       marker_open;
  logic       marker_clear;
  logic       marker_given;

  if (MARKER_LATE != 3) begin : lateness_width
    $error("event_grid: the lateness index is two bits wide");
  end

  always_comb begin
    marker_next  = grid_index - 8'd1;
    lateness     = 2'(grid_cycle - 6'(MARKER_CYCLE));
    marker_open  = grid_cycle >= 6'(MARKER_CYCLE) && grid_cycle <= 6'(MARKER_CYCLE + MARKER_LATE)
                   && grid_index != handled_after;
    marker_clear = since_above[lateness] || (since_equal[lateness] && grid_bit >= marker_bit);
    marker_given = !restart && marker_open && marker_clear;
  end

  // A restart keeps the frames of the last two markers, which may still be
  // waiting for their slot at the old timing.
  logic [3:0] frame_keep;

  always_comb begin
    frame_keep = '0;
    frame_keep[handled[1:0]] = 1'b1;
    frame_keep[2'(handled - 8'd1)] = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      marker_toggle <= 1'b0;
      marker_index  <= '0;
      marker_bit    <= '0;
      handled       <= '0;
      handled_after <= 8'd1;
      frame_due     <= '0;
      since_marker  <= '0;
    end else begin
      if (since_marker != 7'd127) since_marker <= since_marker + 7'd1;
      if (restart) begin
        frame_due <= frame_due & frame_keep;
      end else begin
        if (grid_cycle == 6'd47) frame_due[2'(grid_index + 8'd1)] <= 1'b0;
        if (marker_open) begin
          handled       <= marker_next;
          handled_after <= grid_index;
          frame_due[marker_next[1:0]] <= acquired && marker_clear;
          if (marker_clear) begin
            marker_toggle <= !marker_toggle;
            marker_index  <= marker_next;
            marker_bit    <= grid_bit;
            since_marker  <= '0;
          end
        end
      end
    end
  end

  // since_marker of the next cycle is its value plus one, saturated, or zero
  // after a reset or a given marker.
  always_ff @(posedge clock) begin
    for (int k = 0; k <= MARKER_LATE; k++) begin
      if (reset || marker_given) begin
        since_above[k] <= 1'b0;
        since_equal[k] <= 1'b0;
      end else begin
        since_above[k] <= since_marker > 7'd46 + 7'(k);
        since_equal[k] <= since_marker == 7'd46 + 7'(k);
      end
    end
  end

endmodule
